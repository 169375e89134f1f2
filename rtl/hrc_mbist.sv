// ----------------------------------------------------------------------
// hrc_mbist.sv     March C- controller for all ten macros
// ----------------------------------------------------------------------

module hrc_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bist_en_sync,
  output logic       bist_stop,
  input  logic       core_idle,
  output logic       bist_macro_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic [2:0] bist_pattern,
  output logic       bist_compare_64,
  output logic       bist_compare_256,
  output logic       bist_clear,
  input  logic [9:0] macro_fail,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [9:0] fail_flags
);

  // ----------------------------------------------------------------------
  // Run sequence
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    STOPPING,
    DRAINING,
    QUIET_IN,
    SETTLE_IN,
    MARCH,
    GAP,
    FLUSH,
    QUIET_OUT,
    HOLD
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       wait_over;
  logic       start;
  logic       march_end;
  logic       last_background;

  assign wait_over = (wait_count == 2'd0);
  assign start     = (state == IDLE) && bist_en_sync && !test_mode;

  // Idle cycles around A_BIST_EN
  // The macros allow no access in the cycle before and after A_BIST_EN changes, so every change is
  // framed by at least two idle cycles, and the compare pipeline is emptied before the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      wait_count    <= 2'd0;
      bist_stop     <= 1'b0;
      bist_macro_en <= 1'b0;
      bist_clear    <= 1'b1;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      fail_flags    <= '0;
    end else begin
      bist_clear <= start;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= STOPPING;
            wait_count <= 2'd3;
            bist_stop  <= 1'b1;
            bist_done  <= 1'b0;
            bist_fail  <= 1'b0;
            fail_flags <= '0;
          end
        end

        // Let the core see the stop before its idle flag is trusted
        STOPPING: begin
          wait_count <= wait_count - 2'd1;
          if (wait_over) begin
            state <= DRAINING;
          end
        end

        DRAINING: begin
          if (core_idle) begin
            state      <= QUIET_IN;
            wait_count <= 2'd1;
          end
        end

        QUIET_IN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_over) begin
            state         <= SETTLE_IN;
            wait_count    <= 2'd1;
            bist_macro_en <= 1'b1;
          end
        end

        SETTLE_IN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_over) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (march_end && last_background) begin
            state      <= FLUSH;
            wait_count <= 2'd3;
          end else if (march_end) begin
            state      <= GAP;
            wait_count <= 2'd1;
          end
        end

        // The last two compares of a background must not meet the first writes of the next
        GAP: begin
          wait_count <= wait_count - 2'd1;
          if (wait_over) begin
            state <= MARCH;
          end
        end

        FLUSH: begin
          wait_count <= wait_count - 2'd1;
          if (wait_over) begin
            state         <= QUIET_OUT;
            wait_count    <= 2'd2;
            bist_macro_en <= 1'b0;
          end
        end

        QUIET_OUT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_over) begin
            state      <= HOLD;
            bist_done  <= 1'b1;
            bist_fail  <= |macro_fail;
            fail_flags <= macro_fail;
          end
        end

        // The core stays stopped while bist_en is high
        HOLD: begin
          if (!bist_en_sync) begin
            state     <= IDLE;
            bist_stop <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // Every element sweeps 256 words, and the 64x64 wrappers ignore the words from 64 upward.

  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic [1:0] background;
  logic       step_valid;
  logic       dual_step;
  logic       descending;
  logic       step_read;
  logic       step_write;
  logic       step_invert;
  logic       last_address;
  logic       element_end;
  logic [2:0] step_data;

  assign step_valid      = (state == MARCH);
  assign dual_step       = (element != 3'd0) && (element != 3'd5);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign step_read       = (element != 3'd0) && !phase;
  assign step_write      = (element == 3'd0) || (dual_step && phase);
  assign step_invert     = ((element == 3'd1) || (element == 3'd3)) ? phase : (((element == 3'd2) || (element == 3'd4)) ? !phase : 1'b0);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end     = last_address && (phase || !dual_step);
  assign march_end       = element_end && (element == 3'd5);
  assign last_background = (background == 2'd3);
  assign step_data       = {step_invert, background};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element    <= 3'd0;
      phase      <= 1'b0;
      address    <= 8'd0;
      background <= 2'd0;
    end else if (start) begin
      element    <= 3'd0;
      phase      <= 1'b0;
      address    <= 8'd0;
      background <= 2'd0;
    end else if (step_valid) begin
      if (dual_step && !phase) begin
        phase <= 1'b1;
      end else if (march_end) begin
        phase      <= 1'b0;
        element    <= 3'd0;
        address    <= 8'd0;
        background <= background + 2'd1;
      end else if (element_end) begin
        phase   <= 1'b0;
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
      end else begin
        phase   <= 1'b0;
        address <= descending ? (address - 8'd1) : (address + 8'd1);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Broadcast registers and compare pipeline
  // ----------------------------------------------------------------------
  // Read data reaches the capture registers two cycles after the access. In that cycle the pattern
  // lines carry the expected data instead of write data, which no write needs at that time.

  logic       read_stage1;
  logic       low_stage1;
  logic [2:0] data_stage1;
  logic       read_stage2;
  logic       low_stage2;
  logic [2:0] data_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men         <= 1'b0;
      bist_wen         <= 1'b0;
      bist_ren         <= 1'b0;
      bist_addr        <= 8'd0;
      bist_pattern     <= 3'd0;
      bist_compare_64  <= 1'b0;
      bist_compare_256 <= 1'b0;
      read_stage1      <= 1'b0;
      low_stage1       <= 1'b0;
      data_stage1      <= 3'd0;
      read_stage2      <= 1'b0;
      low_stage2       <= 1'b0;
      data_stage2      <= 3'd0;
    end else begin
      bist_men  <= step_valid;
      bist_wen  <= step_valid && step_write;
      bist_ren  <= step_valid && step_read;
      bist_addr <= address;

      read_stage1 <= step_valid && step_read;
      low_stage1  <= (address[7:6] == 2'b00);
      data_stage1 <= step_data;
      read_stage2 <= read_stage1;
      low_stage2  <= low_stage1;
      data_stage2 <= data_stage1;

      bist_compare_256 <= read_stage2;
      bist_compare_64  <= read_stage2 && low_stage2;
      bist_pattern     <= read_stage2 ? data_stage2 : step_data;
    end
  end

endmodule
