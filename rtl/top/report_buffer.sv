// Report buffer and csi_ output

module report_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  // Slot of the report being assembled
  output logic             slot_free,
  input  logic             open,
  input  logic [7:0]       header_errors,
  input  logic [3:0]       header_group,
  input  logic             header_rank,
  input  logic [3:0][7:0]  header_beams,
  input  logic [15:0]      header_occasion,
  output logic             done,

  // Layer fields from the quantizer
  input  logic             field_valid,
  input  logic [3:0]       field_subband,
  input  logic             field_layer,
  input  logic [63:0]      field_data,

  // Output port
  output logic             csi_valid,
  output logic [127:0]     csi_data,
  output logic             csi_last,
  input  logic             csi_ready
);

  localparam int SLOTS      = 7;
  localparam int SLOT_WORDS = 34;

  logic              filling;
  logic              header_pending;
  logic [63:0]       header_word;
  logic [5:0]        fields_left;
  logic [2:0]        write_slot;
  logic [2:0]        read_slot;
  logic [2:0]        stored;
  logic [7:0]        write_base;
  logic [7:0]        read_base;
  logic              header_write;
  logic              read;
  logic [7:0]        read_address;
  logic              read_pending;
  logic              read_high;
  logic [4:0]        beat;
  logic              high_half;
  logic              beat_ready;
  logic              report_rank;
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic              beat_last;
  logic              output_free;
  logic              sent;
  logic              finished;
  logic              sram_ce;
  logic              sram_we;
  logic [7:0]        sram_address;
  logic [63:0]       sram_wdata;
  logic [63:0]       sram_rdata;

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    slot_base = {5'd0, slot} * SLOT_WORDS;
  endfunction

  assign write_base = slot_base(write_slot);
  assign read_base  = slot_base(read_slot);

  // Open a slot and hold its header until the port is free
  assign slot_free = 4'(stored) + 4'(filling) < 4'(SLOTS);

  always_ff @(posedge clk) begin
    if (open) begin
      header_word <= {header_occasion, header_beams, 3'd0, header_rank, header_group,
                      header_errors};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else if (open) begin
      header_pending <= 1'b1;
    end else if (header_write) begin
      header_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      fields_left <= header_rank ? 6'd32 : 6'd16;
    end else if (field_valid) begin
      fields_left <= fields_left - 6'd1;
    end
  end

  // Close the slot when every field and the header are in
  assign finished = filling && fields_left == 6'd0 && !header_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (open) begin
      filling <= 1'b1;
    end else if (finished) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
    end else if (finished) begin
      write_slot <= (write_slot == 3'(SLOTS - 1)) ? 3'd0 : write_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 3'd0;
    end else if (finished && !(sent && beat_last)) begin
      stored <= stored + 3'd1;
    end else if (!finished && sent && beat_last) begin
      stored <= stored - 3'd1;
    end
  end

  // Share the single port: fields first, then the header, then reads
  // A field has no ready, so it always takes the port.
  assign header_write = header_pending && !field_valid;
  assign read         = !field_valid && !header_write && stored != 3'd0
                        && !beat_valid && !read_pending && !beat_ready;

  assign sram_ce      = field_valid || header_write || read;
  assign sram_we      = field_valid || header_write;
  assign sram_wdata   = field_valid ? field_data : header_word;

  always_comb begin
    if (field_valid) begin
      sram_address = write_base + {2'd0, field_subband, field_layer} + 8'd2;
    end else if (header_write) begin
      sram_address = write_base;
    end else begin
      sram_address = read_address;
    end
  end

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Read beat b as word 2b and, with two layers, word 2b+1
  // Word 1 and, with one layer, every odd word are never written, and
  // their half of the beat is sent as zero.
  assign read_address = read_base + {2'd0, beat, high_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_high <= high_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !read_high && beat == 5'd0) begin
      report_rank <= sram_rdata[12];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !read_high) begin
      beat_data[63:0]   <= sram_rdata;
      beat_data[127:64] <= 64'd0;
    end else if (read_pending) begin
      beat_data[127:64] <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (read_pending) begin
      high_half <= !read_high && beat != 5'd0 && report_rank;
    end
  end

  // Mark the beat complete after its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= read_pending && (read_high || beat == 5'd0 || !report_rank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_ready) begin
      beat_valid <= 1'b1;
    end else if (output_free) begin
      beat_valid <= 1'b0;
    end
  end

  assign sent      = beat_valid && output_free;
  assign beat_last = beat == 5'd16;

  // Pass the beat to the output register at the east edge
  // The next read starts only after the beat has moved into the output register,
  // so with csi_ready high the beats leave four cycles apart, six for the subband
  // beats of a two-layer report.
  report_output u_csi_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .load        (sent),
    .load_data   (beat_data),
    .load_last   (beat_last),
    .free        (output_free),
    .csi_valid   (csi_valid),
    .csi_data    (csi_data),
    .csi_last    (csi_last),
    .csi_ready   (csi_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat      <= 5'd0;
      read_slot <= 3'd0;
    end else if (sent && beat_last) begin
      beat      <= 5'd0;
      read_slot <= (read_slot == 3'(SLOTS - 1)) ? 3'd0 : read_slot + 3'd1;
    end else if (sent) begin
      beat <= beat + 5'd1;
    end
  end

  // Check that a field never lands outside an open slot
  always @(posedge clk) begin
    if (rst_n && field_valid) begin
      assert (filling && fields_left != 6'd0);
    end
  end

endmodule


// Output register of the csi_ port

module report_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         load,
  input  logic [127:0] load_data,
  input  logic         load_last,
  output logic         free,
  output logic         csi_valid,
  output logic [127:0] csi_data,
  output logic         csi_last,
  input  logic         csi_ready
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end else if (csi_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      csi_data <= load_data;
      csi_last <= load_last;
    end
  end

  assign free      = !valid_q;
  assign csi_valid = valid_q && port_rst_n;

endmodule
