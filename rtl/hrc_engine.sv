// ----------------------------------------------------------------------
// hrc_engine.sv     shared AES-128 round loop and scheduler
// ----------------------------------------------------------------------

module hrc_engine #(
  parameter int ROUND_UNITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // counter blocks
  input  logic [2:0]            stream_ready,
  input  logic [2:0][127:0]     ctr_block,
  output logic [2:0]            issue,
  input  logic [2:0][127:0]     round0_key,
  output logic [2:0]            inflight_any,

  // keystream blocks
  output logic                  exit_valid,
  output logic [1:0]            exit_stream,
  output logic [127:0]          exit_block,

  // key store
  input  logic                  key_stall,
  output logic [1:0]            key_read,
  output logic [1:0][5:0]       key_read_address,
  input  logic [1:0][127:0]     bank_key,
  output logic [1:0]            cache_stream,
  output logic [1:0]            cache_index,
  input  logic [127:0]          cache_key
);

  localparam int UNITS     = ROUND_UNITS;
  localparam int EXIT_UNIT = 9 % UNITS;

  // ----------------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------------

  // The plan holds the block, stream and round of every unit for the step
  // that the loop executes three cycles later, when its round keys arrive.

  logic [UNITS-1:0]        plan_valid;
  logic [UNITS-1:0][1:0]   plan_stream;
  logic [UNITS-1:0][3:0]   plan_round;
  logic [UNITS-1:0]        next_valid;
  logic [UNITS-1:0][1:0]   next_stream;
  logic [UNITS-1:0][3:0]   next_round;
  logic [UNITS-1:0]        carry_valid;
  logic [1:0]              recent_issue;
  logic [1:0]              last_stream;
  logic                    advance;
  logic                    slot_free;
  logic                    can_issue;
  logic                    issue_any;
  logic [1:0]              issue_stream;

  assign advance = !key_stall;

  // Ring rotation
  for (genvar k = 0; k < UNITS; k++) begin : g_carry
    localparam int SOURCE = (k + UNITS - 1) % UNITS;

    assign carry_valid[k] = plan_valid[SOURCE] && (plan_round[SOURCE] != 4'd10);
  end

  // The entry register is read three cycles after the issue, so issues are
  // kept three cycles apart.
  assign slot_free = !carry_valid[0];
  assign can_issue = advance && slot_free && (recent_issue == 2'b00);

  // Round-robin pick, starting after the last issued stream
  always_comb begin
    issue_stream = last_stream;
    for (int offset = 2; offset >= 1; offset--) begin
      logic [1:0] candidate;

      candidate = 2'((32'(last_stream) + offset) % 3);
      if (stream_ready[candidate]) begin
        issue_stream = candidate;
      end
    end
  end

  assign issue_any = can_issue && (|stream_ready);

  always_comb begin
    issue = 3'b000;
    if (issue_any) begin
      issue[issue_stream] = 1'b1;
    end
  end

  // Next step of the plan
  always_comb begin
    for (int k = 0; k < UNITS; k++) begin
      next_valid[k]  = carry_valid[k];
      next_stream[k] = plan_stream[(k + UNITS - 1) % UNITS];
      next_round[k]  = plan_round[(k + UNITS - 1) % UNITS] + 4'd1;
    end
    if (issue_any) begin
      next_valid[0]  = 1'b1;
      next_stream[0] = issue_stream;
      next_round[0]  = 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid   <= '0;
      plan_stream  <= '0;
      plan_round   <= '0;
      last_stream  <= 2'd2;
    end else begin
      if (advance) begin
        plan_valid  <= next_valid;
        plan_stream <= next_stream;
        plan_round  <= next_round;
      end
      if (issue_any) begin
        last_stream <= issue_stream;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Key reads
  // ----------------------------------------------------------------------

  // A single unit alternates between the banks by round parity. With two
  // or three units, unit k reads bank k and the third unit reads the cache.

  if (UNITS == 1) begin : g_read_single
    logic [3:0] step;

    assign step                = next_round[0] - 4'd1;
    assign key_read[0]         = advance && next_valid[0] && !step[0];
    assign key_read[1]         = advance && next_valid[0] && step[0];
    assign key_read_address[0] = {1'b0, next_stream[0], step[3:1]};
    assign key_read_address[1] = {1'b0, next_stream[0], step[3:1]};
  end else begin : g_read_banks
    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic [3:0] step;
      logic [3:0] index;

      assign step                = next_round[k] - 4'd1;
      assign index               = step / 4'(UNITS);
      assign key_read[k]         = advance && next_valid[k];
      assign key_read_address[k] = {1'b0, next_stream[k], index[2:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Control delay to the loop
  // ----------------------------------------------------------------------

  // A key read takes three cycles: the store's address register, the macro
  // and its capture register. The loop therefore runs each plan step three
  // cycles late, and holds on a step without advance (a key-bank write).

  typedef struct packed {
    logic       advance;
    logic       active;
    logic       entry;
    logic       exits;
    logic [1:0] exit_stream;
    logic       second_bank;
    logic [1:0] cache_stream;
    logic [1:0] cache_index;
  } step_t;

  step_t plan_step;
  step_t step_delay [3];

  logic [3:0] cache_step;
  logic [3:0] cache_slot;

  assign cache_step = next_round[UNITS-1] - 4'd1;
  assign cache_slot = cache_step / 4'd3;

  always_comb begin
    plan_step.advance      = advance;
    plan_step.active       = |next_valid;
    plan_step.entry        = issue_any;
    plan_step.exits        = next_valid[EXIT_UNIT] && (next_round[EXIT_UNIT] == 4'd10);
    plan_step.exit_stream  = next_stream[EXIT_UNIT];
    plan_step.second_bank  = (UNITS == 1) && !next_round[0][0];
    plan_step.cache_stream = (UNITS == 3) ? next_stream[UNITS-1] : 2'd0;
    plan_step.cache_index  = (UNITS == 3) ? cache_slot[1:0] : 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_delay[0] <= '0;
      step_delay[1] <= '0;
      step_delay[2] <= '0;
    end else begin
      step_delay[0] <= plan_step;
      step_delay[1] <= step_delay[0];
      step_delay[2] <= step_delay[1];
    end
  end

  // The issues of the last two cycles are the entry bits of the first two
  // delay stages. A separate register for them was merged with these by
  // synthesis, which left the stages' entry bits without their names.
  step_t first_step;
  step_t second_step;

  assign first_step   = step_delay[0];
  assign second_step  = step_delay[1];
  assign recent_issue = {second_step.entry, first_step.entry};

  step_t loop_step;

  assign loop_step    = step_delay[2];
  assign cache_stream = loop_step.cache_stream;
  assign cache_index  = loop_step.cache_index;

  // ----------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------

  logic         entry_clk;
  logic [127:0] entry_block;
  logic [127:0] entry_next;

  always_comb begin
    entry_next = '0;
    for (int s = 0; s < 3; s++) begin
      if (issue[s]) begin
        entry_next = ctr_block[s] ^ round0_key[s];
      end
    end
  end

  hrc_clock_gate entry_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_block <= '0;
    end else begin
      entry_block <= entry_next;
    end
  end

  // ----------------------------------------------------------------------
  // Round loop
  // ----------------------------------------------------------------------

  logic                    loop_clk;
  logic [127:0]            stage [UNITS];
  logic [UNITS-1:0][127:0] unit_key;

  hrc_clock_gate loop_gate (
    .clk         (clk),
    .enable      (loop_step.advance && loop_step.active),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // Round keys
  if (UNITS == 1) begin : g_key_single
    assign unit_key[0] = loop_step.second_bank ? bank_key[1] : bank_key[0];
  end else begin : g_key_banks
    assign unit_key[0] = bank_key[0];
    assign unit_key[1] = bank_key[1];
  end

  if (UNITS == 3) begin : g_key_cache
    assign unit_key[2] = cache_key;
  end

  for (genvar k = 0; k < UNITS; k++) begin : g_unit
    localparam int UNIT = k;

    logic [127:0] unit_state;

    hrc_round round_unit (
      .clk          (loop_clk),
      .rst_n        (rst_n),
      .select_entry ((k == 0) ? loop_step.entry : 1'b0),
      .entry_block  (entry_block),
      .loop_block   (stage[(k + UNITS - 1) % UNITS]),
      .round_key    (unit_key[k]),
      .state        (unit_state)
    );

    assign stage[UNIT] = unit_state;
  end

  // ----------------------------------------------------------------------
  // Exit
  // ----------------------------------------------------------------------

  // Round key 10 is stored through MixColumns, so the loop output of round
  // 10 is MixColumns of the ciphertext and is undone here, off the loop.

  function automatic logic [7:0] times2(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] inverse_mix_column(input logic [31:0] column);
    logic [3:0][7:0] a;
    logic [3:0][7:0] a2;
    logic [3:0][7:0] a4;
    logic [3:0][7:0] a8;
    logic [3:0][7:0] result;

    a = column;
    for (int r = 0; r < 4; r++) begin
      a2[r] = times2(a[r]);
      a4[r] = times2(a2[r]);
      a8[r] = times2(a4[r]);
    end

    // Row 0 is the top byte of the packed column
    for (int r = 0; r < 4; r++) begin
      int r0;
      int r1;
      int r2;
      int r3;

      r0 = 3 - r;
      r1 = 3 - ((r + 1) % 4);
      r2 = 3 - ((r + 2) % 4);
      r3 = 3 - ((r + 3) % 4);
      result[r0] = (a8[r0] ^ a4[r0] ^ a2[r0])
                 ^ (a8[r1] ^ a2[r1] ^ a[r1])
                 ^ (a8[r2] ^ a4[r2] ^ a[r2])
                 ^ (a8[r3] ^ a[r3]);
    end
    return result;
  endfunction

  logic         exit_pending;
  logic [1:0]   exit_pending_stream;
  logic         exit_clk;
  logic [127:0] exit_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      exit_next[127 - 32*c -: 32] = inverse_mix_column(stage[EXIT_UNIT][127 - 32*c -: 32]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_pending        <= 1'b0;
      exit_pending_stream <= 2'd0;
      exit_valid          <= 1'b0;
      exit_stream         <= 2'd0;
    end else begin
      exit_pending        <= loop_step.advance && loop_step.exits;
      exit_pending_stream <= loop_step.exit_stream;
      exit_valid          <= exit_pending;
      if (exit_pending) begin
        exit_stream <= exit_pending_stream;
      end
    end
  end

  hrc_clock_gate exit_gate (
    .clk         (clk),
    .enable      (exit_pending),
    .test_enable (scan_en),
    .gated_clk   (exit_clk)
  );

  always_ff @(posedge exit_clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_block <= '0;
    end else begin
      exit_block <= exit_next;
    end
  end

  // ----------------------------------------------------------------------
  // Blocks in flight
  // ----------------------------------------------------------------------

  // At most the entry register, every loop slot and the two exit
  // registers hold a block of one stream, so three bits suffice.
  logic [2:0][2:0] inflight_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_count <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        inflight_count[s] <= inflight_count[s] + {2'b00, issue[s]} - {2'b00, exit_valid && (exit_stream == 2'(s))};
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_inflight
    assign inflight_any[s] = (inflight_count[s] != 3'd0);
  end

endmodule
