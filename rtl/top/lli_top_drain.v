// Drain of sealed segments to the flash back end
//
// Sealed segments are read in order, one SRAM pair a cycle, beat 0 of a row
// from pair A and beat 1 from pair B. Every read lands in a two-beat skid
// buffer and, when it is the next beat due, also goes straight into the
// output registers. drain_ready only enables the output registers; the rest
// of the drain learns what they took from the beat count they carry, so a
// read is issued only while at most one beat waits behind the output.
// stall is 1 in the cycle after one in which a beat was offered and
// drain_ready was 0.
module lli_top_drain (
  input              clk,
  input              rst_n,
  input              reset_pin_n,
  input              scan_en,

  input              seal,

  input              drain_ready,
  output reg         drain_valid,
  output reg [255:0] drain_data,
  output reg         drain_last,
  output reg [2:0]   drain_seg,

  output             drain_active,
  output             drain_read,
  output             drain_buffer,
  output             drain_pair,
  output     [7:0]   drain_row,
  input      [255:0] read_data,

  output     [1:0]   next_dirty_first,
  output     [1:0]   next_dirty_second,
  output             busy,
  output reg         stall
);

  reg  [1:0]   remaining;
  reg  [2:0]   segment;
  reg  [8:0]   index;
  reg  [1:0]   read_count;
  reg  [1:0]   load_count;
  reg          landing;
  reg          landing_last;
  reg  [2:0]   landing_seg;
  reg  [255:0] skid_data_0;
  reg  [255:0] skid_data_1;
  reg          skid_last_0;
  reg          skid_last_1;
  reg  [2:0]   skid_seg_0;
  reg  [2:0]   skid_seg_1;
  wire         room;
  wire         last_beat;
  wire         finishing;
  wire [1:0]   next_remaining;
  wire [2:0]   next_segment;
  wire [8:0]   next_index;
  wire         next_buffer;
  wire         has_current;
  wire         has_queued;
  wire [1:0]   landing_count;
  wire         landing_slot;
  wire         available;
  wire         bypass;
  wire [255:0] beat_data;
  wire         beat_last;
  wire [2:0]   beat_seg;
  wire         output_load;
  wire         output_clk;
  wire         skid_clk_0;
  wire         skid_clk_1;

  // read issue
  assign room = ((read_count - load_count) < 2'd2);
  assign drain_active = (remaining != 2'd0);
  assign drain_read = room & drain_active;
  assign drain_buffer = segment[0];
  assign drain_pair = index[0];
  assign drain_row = index[8:1];

  assign last_beat = (index == 9'd511);
  assign finishing = drain_read & last_beat;
  assign next_index = index + {8'd0, drain_read};
  assign next_segment = segment + {2'd0, finishing};
  assign next_remaining = remaining + {1'b0, seal} - {1'b0, finishing};

  always @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 2'd0;
      segment <= 3'd0;
      index <= 9'd0;
      read_count <= 2'd0;
      landing <= 1'b0;
    end else begin
      remaining <= next_remaining;
      segment <= next_segment;
      index <= next_index;
      read_count <= read_count + {1'b0, drain_read};
      landing <= drain_read;
    end
  end

  always @(posedge clk) begin
    landing_last <= last_beat;
    landing_seg <= segment;
  end

  // Rows still to be read, per buffer and SRAM pair, after this edge. The
  // append unit writes a buffer only once both pairs are clear.
  assign next_buffer = next_segment[0];
  assign has_current = (next_remaining != 2'd0);
  assign has_queued = (next_remaining == 2'd2);

  assign next_dirty_first[0] = (has_current & ~next_buffer & (next_index != 9'd511)) | (has_queued & next_buffer);
  assign next_dirty_first[1] = (has_current & next_buffer & (next_index != 9'd511)) | (has_queued & ~next_buffer);
  assign next_dirty_second[0] = (has_current & ~next_buffer) | (has_queued & next_buffer);
  assign next_dirty_second[1] = (has_current & next_buffer) | (has_queued & ~next_buffer);

  // skid buffer
  assign landing_count = read_count - 2'd1;
  assign landing_slot = landing_count[0];

  lli_clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (landing & ~landing_slot),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_0)
  );

  lli_clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (landing & landing_slot),
    .test_enable (scan_en),
    .gated_clk   (skid_clk_1)
  );

  always @(posedge skid_clk_0) begin
    skid_data_0 <= read_data;
    skid_last_0 <= landing_last;
    skid_seg_0 <= landing_seg;
  end

  always @(posedge skid_clk_1) begin
    skid_data_1 <= read_data;
    skid_last_1 <= landing_last;
    skid_seg_1 <= landing_seg;
  end

  // next beat for the output registers
  assign available = (read_count != load_count);
  assign bypass = landing & (load_count == landing_count);
  assign beat_data = bypass ? read_data : load_count[0] ? skid_data_1 : skid_data_0;
  assign beat_last = bypass ? landing_last : load_count[0] ? skid_last_1 : skid_last_0;
  assign beat_seg = bypass ? landing_seg : load_count[0] ? skid_seg_1 : skid_seg_0;

  // output registers
  assign output_load = drain_ready | ~drain_valid;

  lli_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load & available),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    drain_data <= beat_data;
  end

  // The drain outputs clear on the reset pin, like the readies, so no beat is
  // offered from the edge that first samples the reset on. Nothing is
  // available while the drain behind them is still in reset.
  always @(posedge clk) begin
    if (!reset_pin_n) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
      drain_seg <= 3'd0;
    end else if (output_load) begin
      drain_valid <= available;
      if (available) begin
        drain_last <= beat_last;
        drain_seg <= beat_seg;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      load_count <= 2'd0;
    else if (output_load)
      load_count <= load_count + {1'b0, available};
  end

  assign busy = (remaining != 2'd0) | drain_valid | available;

  // Stall of the back end: a beat offered and not taken. It is registered here,
  // beside the drain pins, and counted in the register block a cycle later.
  always @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= drain_valid & ~drain_ready;
  end

endmodule
