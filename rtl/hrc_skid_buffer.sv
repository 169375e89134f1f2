// ----------------------------------------------------------------------
// hrc_skid_buffer.sv     downstream output register with skid entries
// ----------------------------------------------------------------------

module hrc_skid_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_sof,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_sof
);

  localparam int ENTRIES = 3;

  logic        out_free;
  logic        out_load;
  logic        from_skid;
  logic        push;
  logic [1:0]  count;
  logic [1:0]  read_index;
  logic [1:0]  write_index;
  logic [32:0] entry [ENTRIES];
  logic [32:0] next_word;
  logic        out_clk;

  assign out_free  = !out_valid || out_ready;
  assign from_skid = (count != 2'd0);
  assign out_load  = out_free && (from_skid || in_valid);

  // The pipeline ahead cannot stop, so a word that finds the output busy
  // is parked here. The upstream credit never lets count pass ENTRIES.
  assign push = in_valid && !(out_free && !from_skid);

  // ----------------------------------------------------------------------
  // Skid entries
  // ----------------------------------------------------------------------

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        entry_clk;
    logic [32:0] stored;

    hrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {in_sof, in_data};
      end
    end

    assign entry[k] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count       <= 2'd0;
      read_index  <= 2'd0;
      write_index <= 2'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(ENTRIES - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (out_load && from_skid) begin
        read_index <= (read_index == 2'(ENTRIES - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count <= count + {1'b0, push} - {1'b0, out_load && from_skid};
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  assign next_word = from_skid ? entry[read_index] : {in_sof, in_data};

  hrc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sof  <= 1'b0;
      out_data <= 32'h0000_0000;
    end else begin
      out_sof  <= next_word[32];
      out_data <= next_word[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_skid || in_valid;
    end
  end

endmodule
