// Packet ingress and RB router

module chest_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  // Input port
  input  logic             chest_valid,
  output logic             chest_ready,
  input  logic [511:0]     chest_data,
  input  logic             chest_first,
  input  logic             chest_last,

  // RB beats to the four partition links
  input  logic [3:0]       rb_free,
  output logic [3:0]       rb_load,
  output logic [127:0]     rb_data,
  output logic [1:0]       rb_subband,
  output logic             rb_last,
  output logic             rb_error,

  // Grid writes
  output logic             grid_write,
  output logic [7:0]       grid_address,
  output logic [383:0]     grid_data,

  // Engine
  output logic             end_valid,
  input  logic             end_ready,
  output logic             end_rank,
  output logic [4:0]       end_groups,
  output logic [7:0]       end_errors,
  input  logic             rb_hold,
  input  logic             grid_hold
);

  localparam logic [3:0] KIND_RB   = 4'd1;
  localparam logic [3:0] KIND_GRID = 4'd2;
  localparam logic [3:0] KIND_MAP  = 4'd3;
  localparam logic [3:0] KIND_RANK = 4'd4;
  localparam logic [3:0] KIND_END  = 4'd5;

  typedef enum logic [1:0] {
    STATE_DROP,
    STATE_IDLE,
    STATE_RB,
    STATE_GRID
  } state_t;

  state_t       state;
  logic         ready_q;
  logic         accept;
  logic         hold_valid;
  logic [511:0] hold_data;
  logic         hold_first;
  logic         hold_last;
  logic         consume;
  logic [3:0]   kind;
  logic [15:0]  length;
  logic [7:0]   first_beam;
  logic [4:0]   header_groups;
  logic [2:0]   size_code;
  logic         header_good;
  logic         header_wait;
  logic [9:0]   rb_offset;
  logic         map_load;
  logic [8:0]   rb_subband_full;
  logic         rb_used;
  logic [7:0]   index;
  logic [8:0]   grid_length;
  logic [7:0]   grid_base;
  logic [1:0]   target;
  logic [1:0]   target_subband;
  logic         mapped;
  logic [1:0]   quarter;
  logic         data_final;
  logic         framing_error;
  logic         abort;
  logic         send;
  logic         error;
  logic         take_end;
  logic         target_free;
  logic [8:0]   shadow_start;
  logic [2:0]   shadow_code;
  logic [15:0]  shadow_mask;
  logic         shadow_rank;
  logic [8:0]   active_start;
  logic [2:0]   active_code;
  logic [15:0]  active_mask;
  logic         active_rank;
  logic [4:0]   grid_groups;
  logic [7:0]   errors;

  // Register the input beat
  assign accept      = chest_valid && chest_ready;
  assign chest_ready = ready_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
    end else if (consume) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(accept || (hold_valid && !consume));
    end
  end

  // Capture chest_data whenever ready is high
  // chest_valid arrives late, so it stays off the enable of the 514 hold
  // registers. Ready is only high while the hold register is empty.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      hold_data  <= chest_data;
      hold_first <= chest_first;
      hold_last  <= chest_last;
    end
  end

  // Decode the header fields
  assign kind          = hold_data[3:0];
  assign length        = hold_data[23:8];
  assign first_beam    = hold_data[39:32];
  assign header_groups = hold_data[44:40];
  assign size_code     = hold_data[50:48];

  always_comb begin
    case (kind)
      KIND_RB: begin
        header_good = length == 16'd8 && !hold_last;
      end
      KIND_GRID: begin
        header_good = length != 16'd0 && 17'(first_beam) + 17'(length) <= 17'd256
                      && (header_groups == 5'd4 || header_groups == 5'd8
                          || header_groups == 5'd16)
                      && !hold_last;
      end
      KIND_MAP: begin
        header_good = length == 16'd0 && hold_last && size_code >= 3'd2 && size_code <= 3'd5;
      end
      KIND_RANK, KIND_END: begin
        header_good = length == 16'd0 && hold_last;
      end
      default: begin
        header_good = 1'b0;
      end
    endcase
  end

  // Map the RB to its subband with the active map
  // The mapping takes the cycle after the header is consumed, from the offset
  // registered in the consuming cycle. The first data beat can be held no
  // earlier than the cycle after, because chest_ready is low with the header.
  always_ff @(posedge clk) begin
    rb_offset <= {1'b0, hold_data[40:32]} - {1'b0, active_start};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_load <= 1'b0;
    end else begin
      map_load <= consume && hold_first && kind == KIND_RB;
    end
  end

  assign rb_subband_full = rb_offset[8:0] >> active_code;
  assign rb_used         = !rb_offset[9] && rb_subband_full < 9'd16
                           && active_mask[rb_subband_full[3:0]];

  // Decide what the held beat does this cycle
  // A header that comes in the middle of a packet first ends that packet,
  // and is then taken as a header from the drop state in the next cycle.
  assign data_final    = state == STATE_RB ? index == 8'd7 : {1'b0, index} == grid_length - 9'd1;
  assign framing_error = hold_first || (hold_last != data_final);
  assign target_free   = rb_free[target];
  assign take_end      = kind == KIND_END && end_ready && (&rb_free);
  assign end_valid     = hold_valid && hold_first && (state == STATE_IDLE || state == STATE_DROP)
                         && header_good && kind == KIND_END && (&rb_free);

  always_comb begin
    case (kind)
      KIND_RB:   header_wait = rb_hold;
      KIND_GRID: header_wait = grid_hold;
      KIND_END:  header_wait = !take_end;
      default:   header_wait = 1'b0;
    endcase
  end

  always_comb begin
    consume = 1'b0;
    abort   = 1'b0;
    send    = 1'b0;
    error   = 1'b0;
    if (hold_valid) begin
      case (state)
        STATE_RB: begin
          if (framing_error) begin
            abort   = mapped;
            error   = !mapped || target_free;
            consume = !hold_first && (!mapped || target_free);
          end else begin
            send    = mapped && target_free;
            consume = !mapped || (target_free && quarter == 2'd3);
          end
        end
        STATE_GRID: begin
          error   = framing_error;
          consume = !hold_first;
        end
        default: begin
          if (hold_first) begin
            error   = !header_good;
            consume = !header_good || !header_wait;
          end else begin
            error   = state == STATE_IDLE;
            consume = 1'b1;
          end
        end
      endcase
    end
  end

  // Send RB quarters and the abort beat to the target link
  assign rb_data    = hold_data[128 * quarter +: 128];
  assign rb_subband = target_subband;
  assign rb_last    = abort || (data_final && quarter == 2'd3);
  assign rb_error   = abort;

  always_comb begin
    rb_load = 4'd0;
    rb_load[target] = (send || abort) && target_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter <= 2'd0;
    end else if (send) begin
      quarter <= quarter + 2'd1;
    end else if (abort) begin
      quarter <= 2'd0;
    end
  end

  // Write grid beams
  assign grid_write   = hold_valid && state == STATE_GRID && !framing_error;
  assign grid_address = grid_base + index;
  assign grid_data    = hold_data[383:0];

  // Follow the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_DROP;
    end else if (error) begin
      state <= STATE_DROP;
    end else if (consume && hold_first) begin
      case (kind)
        KIND_RB:   state <= STATE_RB;
        KIND_GRID: state <= STATE_GRID;
        default:   state <= STATE_IDLE;
      endcase
    end else if (consume && (state == STATE_RB || state == STATE_GRID) && data_final) begin
      state <= STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && hold_first) begin
      index <= 8'd0;
    end else if (consume) begin
      index <= index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (map_load) begin
      target         <= rb_subband_full[3:2];
      target_subband <= rb_subband_full[1:0];
      mapped         <= rb_used;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && hold_first && kind == KIND_GRID) begin
      grid_base   <= first_beam;
      grid_length <= length[8:0];
    end
  end

  // Keep the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_groups <= 5'd16;
    end else if (consume && hold_first && header_good && kind == KIND_GRID) begin
      grid_groups <= header_groups;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_start <= 9'd0;
      shadow_code  <= 3'd4;
      shadow_mask  <= 16'hffff;
    end else if (consume && hold_first && header_good && kind == KIND_MAP) begin
      shadow_start <= hold_data[40:32];
      shadow_code  <= size_code;
      shadow_mask  <= hold_data[79:64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_rank <= 1'b1;
    end else if (consume && hold_first && header_good && kind == KIND_RANK) begin
      shadow_rank <= hold_data[32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_start <= 9'd0;
      active_code  <= 3'd4;
      active_mask  <= 16'hffff;
      active_rank  <= 1'b1;
    end else if (end_valid && end_ready) begin
      active_start <= shadow_start;
      active_code  <= shadow_code;
      active_mask  <= shadow_mask;
      active_rank  <= shadow_rank;
    end
  end

  // Count errors for the next report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 8'd0;
    end else if (end_valid && end_ready) begin
      errors <= 8'd0;
    end else if (error && errors != 8'hff) begin
      errors <= errors + 8'd1;
    end
  end

  assign end_rank   = active_rank;
  assign end_groups = grid_groups;
  assign end_errors = errors;

  // Check the hold register's empty cycles
  always @(posedge clk) begin
    if (rst_n && ready_q) begin
      assert (!hold_valid);
    end
    if (rst_n && map_load) begin
      assert (!hold_valid);
    end
  end

endmodule
