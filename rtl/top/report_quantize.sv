// Amplitude and phase quantizer

module report_quantize (
  input  logic              clk,
  input  logic              rst_n,

  // Coefficient beats of the four partitions
  input  logic [3:0]        layer_valid,
  input  logic [3:0][127:0] layer_data,
  input  logic [3:0][1:0]   layer_subband,
  input  logic [3:0]        layer_number,
  input  logic [3:0]        layer_last,
  input  logic [3:0]        layer_zero,
  output logic [3:0]        layer_take,

  // Report field of one layer
  output logic              field_valid,
  output logic [3:0]        field_subband,
  output logic              field_layer,
  output logic [63:0]       field_data
);

  localparam int LAST_STEP = 31;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_FIND,
    KIND_POWER,
    KIND_PHASE
  } kind_t;

  logic               second_beat;
  logic [1:0]         source;
  logic [1:0]         chosen;
  logic               running;
  logic [4:0]         step;
  logic [7:0][31:0]   coef;
  logic               zero_q;
  logic [3:0]         subband_q;
  logic               layer_q;
  kind_t              issue_kind;
  logic [2:0]         issue_k;
  logic [3:0]         pass_step;
  kind_t              op_kind;
  logic [2:0]         op_k;
  logic [31:0]        op_a;
  logic [31:0]        op_b;
  kind_t              part_kind;
  logic [2:0]         part_k;
  logic [7:0][24:0]   part;
  kind_t              sum_kind;
  logic [2:0]         sum_k;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic [31:0]        power_max;
  logic [2:0]         best;
  logic [2:0]         amplitude_code;
  logic               abs_valid;
  logic [2:0]         abs_k;
  logic [32:0]        abs_re;
  logic [32:0]        abs_im;
  logic               re_negative;
  logic               im_negative;
  logic               im_positive;
  logic               near_real;
  logic               near_imag;
  logic [2:0]         phase_code;
  logic [7:0][2:0]    amplitude;
  logic [7:0][2:0]    phase;
  logic               zero_out;

  // Pick a partition with a layer waiting
  always_comb begin
    chosen = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (layer_valid[p]) begin
        chosen = 2'(p);
      end
    end
  end

  // Take the two beats of one layer from one partition
  always_comb begin
    layer_take = 4'd0;
    if (!running) begin
      if (!second_beat && |layer_valid) begin
        layer_take[chosen] = 1'b1;
      end
      if (second_beat && layer_valid[source]) begin
        layer_take[source] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (|layer_take) begin
      second_beat <= !second_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!running && !second_beat && |layer_valid) begin
      source    <= chosen;
      subband_q <= {chosen, layer_subband[chosen]};
      layer_q   <= layer_number[chosen];
      zero_q    <= layer_zero[chosen];
      coef[3:0] <= layer_data[chosen];
    end
  end

  always_ff @(posedge clk) begin
    if (!running && second_beat && layer_valid[source]) begin
      coef[7:4] <= layer_data[source];
    end
  end

  // Step through the layer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!running && second_beat && layer_valid[source]) begin
      running <= 1'b1;
    end else if (step == 5'(LAST_STEP)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      step <= 5'd0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // Issue the powers, then a power and a phase for each coefficient
  // The second pass starts at step 11, when the first pass has left the
  // pipeline and the strongest coefficient is known.
  assign pass_step = 4'(step - 5'd11);

  always_comb begin
    issue_kind = KIND_NONE;
    issue_k    = step[2:0];
    if (running && step < 5'd8) begin
      issue_kind = KIND_FIND;
    end else if (running && step >= 5'd11 && step <= 5'd26) begin
      issue_kind = pass_step[0] ? KIND_PHASE : KIND_POWER;
      issue_k    = pass_step[3:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_kind <= KIND_NONE;
    end else begin
      op_kind <= issue_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_kind != KIND_NONE) begin
      op_k <= issue_k;
      op_a <= coef[issue_k];
      op_b <= (issue_kind == KIND_PHASE) ? coef[best] : coef[issue_k];
    end
  end

  // Form the partial products
  // Each 16 x 16 product is split on the high and low byte of b, which keeps
  // the multiplier to one pipeline stage at the slow corner. The products and
  // sums load in every cycle, with no enable in front of the adders. Their
  // operands only change behind a valid kind, so the held values are the same.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_kind <= KIND_NONE;
    end else begin
      part_kind <= op_kind;
    end
  end

  always_ff @(posedge clk) begin
    part_k  <= op_k;
    part[0] <= 25'($signed(op_a[15:0])  * $signed({1'b0, op_b[7:0]}));
    part[1] <= 25'($signed(op_a[15:0])  * $signed(op_b[15:8]));
    part[2] <= 25'($signed(op_a[31:16]) * $signed({1'b0, op_b[23:16]}));
    part[3] <= 25'($signed(op_a[31:16]) * $signed(op_b[31:24]));
    part[4] <= 25'($signed(op_a[31:16]) * $signed({1'b0, op_b[7:0]}));
    part[5] <= 25'($signed(op_a[31:16]) * $signed(op_b[15:8]));
    part[6] <= 25'($signed(op_a[15:0])  * $signed({1'b0, op_b[23:16]}));
    part[7] <= 25'($signed(op_a[15:0])  * $signed(op_b[31:24]));
  end

  // Sum into a times conj(b)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_kind <= KIND_NONE;
    end else begin
      sum_kind <= part_kind;
    end
  end

  always_ff @(posedge clk) begin
    sum_k  <= part_k;
    sum_re <= 34'($signed(part[0])) + (34'($signed(part[1])) <<< 8)
            + 34'($signed(part[2])) + (34'($signed(part[3])) <<< 8);
    sum_im <= 34'($signed(part[4])) + (34'($signed(part[5])) <<< 8)
            - 34'($signed(part[6])) - (34'($signed(part[7])) <<< 8);
  end

  // Track the strongest coefficient
  always_ff @(posedge clk) begin
    if (sum_kind == KIND_FIND && (sum_k == 3'd0 || sum_re[31:0] > power_max)) begin
      power_max <= sum_re[31:0];
      best      <= sum_k;
    end
  end

  // Find the amplitude code
  always_comb begin
    amplitude_code = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if ({8'd0, sum_re[31:0]} << (n + 1) >= {8'd0, power_max}) begin
        amplitude_code = 3'(7 - n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_kind == KIND_POWER) begin
      amplitude[sum_k] <= amplitude_code;
    end
  end

  // Fold the phase product into the first octant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= sum_kind == KIND_PHASE;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_kind == KIND_PHASE) begin
      abs_k       <= sum_k;
      abs_re      <= 33'(sum_re[33] ? -sum_re : sum_re);
      abs_im      <= 33'(sum_im[33] ? -sum_im : sum_im);
      re_negative <= sum_re[33];
      im_negative <= sum_im[33];
      im_positive <= !sum_im[33] && sum_im != 34'sd0;
    end
  end

  // Compare against tan(22.5 degrees) as 106/256
  assign near_real = {abs_im, 8'd0} <= 41'(abs_re) * 41'd106;
  assign near_imag = {abs_re, 8'd0} <= 41'(abs_im) * 41'd106;

  always_comb begin
    if (near_real) begin
      phase_code = re_negative ? 3'd4 : 3'd0;
    end else if (near_imag) begin
      phase_code = im_positive ? 3'd2 : 3'd6;
    end else if (!re_negative) begin
      phase_code = im_negative ? 3'd7 : 3'd1;
    end else begin
      phase_code = im_negative ? 3'd5 : 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (abs_valid) begin
      phase[abs_k] <= phase_code;
    end
  end

  // Send the field once the last phase is written
  assign zero_out = zero_q || power_max == 32'd0;

  assign field_valid   = running && step == 5'(LAST_STEP);
  assign field_subband = subband_q;
  assign field_layer   = layer_q;

  always_comb begin
    field_data = 64'd0;
    if (!zero_out) begin
      field_data[2:0] = best;
      for (int k = 0; k < 8; k++) begin
        field_data[4 + 3 * k +: 3]  = amplitude[k];
        field_data[28 + 3 * k +: 3] = phase[k];
      end
    end
    field_data[3] = zero_out;
  end

  // Check that a layer's second beat is its last
  always @(posedge clk) begin
    if (rst_n && layer_take[source] && second_beat) begin
      assert (layer_last[source]);
    end
  end

endmodule
