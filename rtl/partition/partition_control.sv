// Partition command control

module partition_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       command_valid,
  input  logic       command_arrive,
  input  logic [1:0] command,
  input  logic [4:0] command_groups,
  input  logic       command_rank,
  output logic       ctrl_ready,

  input  logic       chan_arrive,
  input  logic       chan_arrive_last,
  input  logic       chan_room,
  input  logic       chan_held,
  output logic       chan_ready,

  input  logic       rb_idle,
  input  logic       rb_full,
  output logic       accumulate_go,

  output logic       clear_start,
  input  logic       clear_busy,
  output logic       project_start,
  output logic [4:0] project_groups,
  output logic       solve_start,
  output logic       solve_rank,
  input  logic       engine_done,

  output logic       status_busy,
  output logic       status_done
);

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] PROJECT = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CLEARING,
    ENGINE
  } state_t;

  state_t state;
  logic   rb_open;
  logic   rb_open_next;
  logic   quiet;

  // Track whether the beats taken at the pins leave an RB open
  assign rb_open_next = chan_arrive ? !chan_arrive_last : rb_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_open <= 1'b0;
    end else begin
      rb_open <= rb_open_next;
    end
  end

  // A waiting command stops new RBs at the pins. An open RB is finished a beat
  // at a time, so that its last beat is seen before another beat is taken.
  assign quiet = rb_idle && !chan_held && !rb_open_next && !chan_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_ready <= 1'b0;
      ctrl_ready <= 1'b0;
    end else begin
      if (state != IDLE || command_arrive) begin
        chan_ready <= 1'b0;
      end else if (command_valid) begin
        chan_ready <= chan_room && rb_open_next && !chan_ready;
      end else begin
        chan_ready <= chan_room;
      end
      ctrl_ready <= command_valid && !command_arrive && !ctrl_ready && state == IDLE && quiet;
    end
  end

  // Start a command in the cycle after its handshake
  assign accumulate_go = rb_full && state == IDLE;
  assign clear_start = command_arrive && command == CLEAR;
  assign project_start = command_arrive && command == PROJECT;
  assign project_groups = command_groups;
  assign solve_start = command_arrive && command == SOLVE;
  assign solve_rank = command_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      status_busy <= 1'b0;
      status_done <= 1'b0;
    end else begin
      status_done <= 1'b0;
      case (state)
        IDLE: begin
          if (command_arrive) begin
            if (command == CLEAR) begin
              state <= CLEARING;
              status_busy <= 1'b1;
            end else if (command == PROJECT || command == SOLVE) begin
              state <= ENGINE;
              status_busy <= 1'b1;
            end else begin
              status_done <= 1'b1;
            end
          end
        end
        CLEARING: begin
          if (!clear_busy) begin
            state <= IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
          end
        end
        ENGINE: begin
          if (engine_done) begin
            state <= IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
