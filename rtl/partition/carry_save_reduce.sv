// Carry-save reduction

module carry_save_reduce #(
  parameter int WIDTH = 51,
  parameter int COUNT = 17,
  parameter int KEEP = 6
) (
  input  logic [COUNT-1:0][WIDTH-1:0] rows,
  output logic [KEEP-1:0][WIDTH-1:0]  kept
);

  // Reduce one level here and hand the rest to an instance of this module, so that every
  // level's rows are signals of their own. The second RTL reader of sign-off can't take a
  // reference into the scope of another level.
  localparam logic COMPRESS = COUNT == 4 && KEEP == 2;

  // Count the 3:2 counters: whole groups of three, but no more than the rows above keep
  localparam int COUNTERS = (COUNT <= KEEP || COMPRESS) ? 0 : (COUNT / 3 < COUNT - KEEP) ? COUNT / 3 : COUNT - KEEP;
  localparam int SIZE = COUNT - COUNTERS;

  logic [SIZE-1:0][WIDTH-1:0] layer;

  for (genvar group = 0; group < COUNTERS; group++) begin : gen_group
    assign layer[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
    assign layer[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2])
                                   | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
  end

  for (genvar row = 3 * COUNTERS; row < COUNT; row++) begin : gen_pass
    assign layer[row - COUNTERS] = rows[row];
  end

  // Take four rows to two with a 4:2 compressor
  if (COMPRESS) begin : gen_compress
    logic [WIDTH-1:0] partial;
    logic [WIDTH-1:0] carry_in;

    assign partial = layer[0] ^ layer[1] ^ layer[2];
    assign carry_in = ((layer[0] & layer[1]) | (layer[0] & layer[2]) | (layer[1] & layer[2])) << 1;
    assign kept[0] = partial ^ layer[3] ^ carry_in;
    assign kept[1] = ((partial & layer[3]) | (partial & carry_in) | (layer[3] & carry_in)) << 1;
  end else if (SIZE > KEEP) begin : gen_next
    carry_save_reduce #(.WIDTH(WIDTH), .COUNT(SIZE), .KEEP(KEEP)) u_next (
      .rows (layer),
      .kept (kept)
    );
  end else begin : gen_kept
    for (genvar row = 0; row < KEEP; row++) begin : gen_row
      if (row < SIZE) begin : gen_used
        assign kept[row] = layer[row];
      end else begin : gen_empty
        assign kept[row] = '0;
      end
    end
  end

endmodule
