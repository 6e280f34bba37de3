// Occasion sequence

module engine_control (
  input  logic            clk,
  input  logic            rst_n,

  // End of occasion from the ingress
  input  logic            end_valid,
  output logic            end_ready,
  input  logic            end_rank,
  input  logic [4:0]      end_groups,
  input  logic [7:0]      end_errors,
  output logic            rb_hold,
  output logic            grid_hold,

  // Commands to the four partitions
  input  logic [3:0]      command_free,
  output logic            command_load,
  output logic [1:0]      command,
  output logic [4:0]      command_groups,
  output logic            command_rank,

  // Broadcast and selection
  output logic            start_project,
  output logic            start_select,
  input  logic            broadcast_idle,
  input  logic            select_done,
  input  logic [3:0]      select_group,
  input  logic [3:0][7:0] select_beams,
  output logic [4:0]      groups,
  output logic [3:0][7:0] selection,

  // Report buffer
  input  logic            slot_free,
  output logic            open,
  output logic [7:0]      header_errors,
  output logic [3:0]      header_group,
  output logic            header_rank,
  output logic [15:0]     header_occasion,
  input  logic            report_done
);

  localparam logic [1:0] COMMAND_CLEAR   = 2'd0;
  localparam logic [1:0] COMMAND_PROJECT = 2'd1;
  localparam logic [1:0] COMMAND_SOLVE   = 2'd2;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_IDLE,
    STATE_PROJECT,
    STATE_SELECT,
    STATE_SOLVE,
    STATE_REPORT
  } state_t;

  state_t state;
  logic   all_free;
  logic   selecting;
  logic   report_seen;

  assign all_free = &command_free;

  // Step through the occasion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
    end else begin
      case (state)
        STATE_CLEAR: begin
          if (all_free) begin
            state <= STATE_CLEAR_WAIT;
          end
        end
        STATE_CLEAR_WAIT: begin
          if (all_free) begin
            state <= report_seen ? STATE_IDLE : STATE_REPORT;
          end
        end
        STATE_IDLE: begin
          if (end_valid) begin
            state <= STATE_PROJECT;
          end
        end
        STATE_PROJECT: begin
          if (all_free) begin
            state <= STATE_SELECT;
          end
        end
        STATE_SELECT: begin
          if (select_done) begin
            state <= STATE_SOLVE;
          end
        end
        STATE_SOLVE: begin
          if (all_free && slot_free) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_REPORT: begin
          if (report_seen) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_CLEAR;
        end
      endcase
    end
  end

  // Remember a finished report until the banks are cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_seen <= 1'b1;
    end else if (open) begin
      report_seen <= 1'b0;
    end else if (report_done) begin
      report_seen <= 1'b1;
    end
  end

  // Take the end of occasion with its values
  assign end_ready = state == STATE_IDLE;

  always_ff @(posedge clk) begin
    if (end_valid && end_ready) begin
      groups        <= end_groups;
      header_rank   <= end_rank;
      header_errors <= end_errors;
    end
  end

  always_ff @(posedge clk) begin
    if (select_done) begin
      header_group <= select_group;
      selection    <= select_beams;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_occasion <= 16'd0;
    end else if (open) begin
      header_occasion <= header_occasion + 16'd1;
    end
  end

  // Issue one command to all four partitions
  always_comb begin
    command_load = 1'b0;
    command      = COMMAND_CLEAR;
    case (state)
      STATE_CLEAR: begin
        command_load = all_free;
      end
      STATE_PROJECT: begin
        command_load = all_free;
        command      = COMMAND_PROJECT;
      end
      STATE_SOLVE: begin
        command_load = all_free && slot_free;
        command      = COMMAND_SOLVE;
      end
      default: begin
      end
    endcase
  end

  assign command_groups = groups;
  assign command_rank   = header_rank;

  assign start_project = state == STATE_PROJECT && all_free;
  assign start_select  = state == STATE_SOLVE && all_free && slot_free;
  assign open          = start_select;

  // Hold RBs until the clear is taken, and grid loads until the selection is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selecting <= 1'b0;
    end else if (start_select) begin
      selecting <= 1'b1;
    end else if (broadcast_idle) begin
      selecting <= 1'b0;
    end
  end

  assign rb_hold   = state != STATE_IDLE && state != STATE_REPORT;
  assign grid_hold = state == STATE_PROJECT || state == STATE_SELECT || state == STATE_SOLVE
                     || selecting;

endmodule
