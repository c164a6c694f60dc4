// Register block in core_clk: control, status, counters and error log
//
// An access arrives as a request level from the register port, with its
// write flag, index and data held stable while the request is high. The
// request is synchronized, the access is done in one cycle and acknowledged
// with a level that stays high until the request falls. After a core reset
// the block takes no request until it has seen the request low, so an access
// that was already acknowledged before the reset is not done a second time,
// and it reports this through access_ready so that the port can retry one
// that was not.
module lli_top_registers (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             access_request,
  input             access_write,
  input      [7:0]  access_index,
  input      [31:0] access_write_data,
  output reg        access_ack,
  output reg        access_ready,
  output reg [31:0] access_read_data,

  output reg [3:0]  kick_limit,
  output reg        parity_flip,

  input             initialized,
  input      [2:0]  position,
  input      [7:0]  indexed,
  input             drain_busy,
  input             drain_stall,

  input             segment_opened,
  input             line_done,
  input             lookup_accepted,
  input             response_hit,
  input             misframed,
  input             early_retired,
  input             lookup_stall,
  input      [3:0]  st_drop,
  input      [3:0]  st_parity_err
);

  localparam [31:0] ID_VALUE = 32'h4C4C4931;

  reg  [1:0]  settle;
  reg  [4:0]  control;
  reg  [31:0] scratch;
  reg  [4:0]  errors;
  reg  [31:0] segments;
  reg  [31:0] lines;
  reg  [31:0] lookups;
  reg  [31:0] hits;
  reg  [31:0] misframed_beats;
  reg  [31:0] early_retirements;
  reg  [31:0] dropped;
  reg  [1:0]  drop_shard;
  reg  [31:0] parity_errors;
  reg  [31:0] read_stalls;
  reg  [31:0] drain_stalls;
  reg  [6:0]  count_event;
  reg  [3:0]  drop;
  reg  [3:0]  parity;
  reg  [31:0] read_value;
  wire        request_seen;
  wire        perform;
  wire        write_control;
  wire        write_scratch;
  wire        write_errors;
  wire [2:0]  drop_count;
  wire [2:0]  parity_count;
  wire [4:0]  error_set;
  wire [4:0]  error_clear;
  wire        read_clk;
  wire        scratch_clk;

  // request handshake
  lli_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // The synchronizer reads 0 for two cycles after reset whatever the request
  // is, so the block waits that long before it trusts a low request.
  always @(posedge clk) begin
    if (!rst_n)
      settle <= 2'd0;
    else
      settle <= {settle[0], 1'b1};
  end

  assign perform = access_ready & request_seen & ~access_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_ready <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      access_ready <= access_ready | (settle[1] & ~request_seen);
      access_ack <= request_seen & (access_ack | perform);
    end
  end

  // read data holding register, deliberately without reset
  lli_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    access_read_data <= read_value;
  end

  always @(*) begin
    case (access_index)
      8'h00:   read_value = ID_VALUE;
      8'h01:   read_value = {27'd0, control};
      8'h02:   read_value = {19'd0, drain_busy, indexed, position, initialized};
      8'h03:   read_value = segments;
      8'h04:   read_value = lines;
      8'h05:   read_value = lookups;
      8'h06:   read_value = hits;
      8'h07:   read_value = misframed_beats;
      8'h08:   read_value = early_retirements;
      8'h09:   read_value = dropped;
      8'h0A:   read_value = {30'd0, drop_shard};
      8'h0B:   read_value = parity_errors;
      8'h0C:   read_value = read_stalls;
      8'h0D:   read_value = scratch;
      8'h0E:   read_value = {27'd0, errors};
      8'h0F:   read_value = drain_stalls;
      default: read_value = 32'd0;
    endcase
  end

  // writes
  assign write_control = perform & access_write & (access_index == 8'h01);
  assign write_scratch = perform & access_write & (access_index == 8'h0D);
  assign write_errors = perform & access_write & (access_index == 8'h0E);

  always @(posedge clk) begin
    if (!rst_n)
      control <= 5'd4;
    else if (write_control)
      control <= access_write_data[4:0];
  end

  lli_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk) begin
    if (!rst_n)
      scratch <= 32'd0;
    else
      scratch <= access_write_data;
  end

  // Shard settings leave from registers, because they cross the whole spine
  // to the far shards. A kick limit of 0 is sent as 1.
  always @(posedge clk) begin
    if (!rst_n) begin
      kick_limit <= 4'd4;
      parity_flip <= 1'b0;
    end else begin
      kick_limit <= (control[3:0] == 4'd0) ? 4'd1 : control[3:0];
      parity_flip <= control[4];
    end
  end

  // events and shard reports, registered ahead of the counters
  always @(posedge clk) begin
    if (!rst_n) begin
      count_event <= 7'd0;
      drop <= 4'd0;
      parity <= 4'd0;
    end else begin
      count_event <= {lookup_stall, early_retired, misframed, response_hit, lookup_accepted, line_done, segment_opened};
      drop <= st_drop;
      parity <= st_parity_err;
    end
  end

  assign drop_count = {2'd0, drop[0]} + {2'd0, drop[1]} + {2'd0, drop[2]} + {2'd0, drop[3]};
  assign parity_count = {2'd0, parity[0]} + {2'd0, parity[1]} + {2'd0, parity[2]} + {2'd0, parity[3]};

  // An error in the cycle of its clearing write stays logged. Bit 4 logs the
  // drain's registered stall, the event that drain_stalls counts (release 2.1).
  assign error_set = {drain_stall, count_event[5], |parity, |drop, count_event[4]};
  assign error_clear = write_errors ? access_write_data[4:0] : 5'd0;

  // counters
  always @(posedge clk) begin
    if (!rst_n) begin
      segments <= 32'd0;
      lines <= 32'd0;
      lookups <= 32'd0;
      hits <= 32'd0;
      misframed_beats <= 32'd0;
      early_retirements <= 32'd0;
      dropped <= 32'd0;
      drop_shard <= 2'd0;
      parity_errors <= 32'd0;
      read_stalls <= 32'd0;
      drain_stalls <= 32'd0;
      errors <= 5'd0;
    end else begin
      segments <= segments + {31'd0, count_event[0]};
      lines <= lines + {31'd0, count_event[1]};
      lookups <= lookups + {31'd0, count_event[2]};
      hits <= hits + {31'd0, count_event[3]};
      misframed_beats <= misframed_beats + {31'd0, count_event[4]};
      early_retirements <= early_retirements + {31'd0, count_event[5]};
      dropped <= dropped + {29'd0, drop_count};
      parity_errors <= parity_errors + {29'd0, parity_count};
      read_stalls <= read_stalls + {31'd0, count_event[6]};
      // the drain registers its stall beside its pins, one cycle like count_event
      drain_stalls <= drain_stalls + {31'd0, drain_stall};
      errors <= (errors & ~error_clear) | error_set;
      if (drop[3])
        drop_shard <= 2'd3;
      else if (drop[2])
        drop_shard <= 2'd2;
      else if (drop[1])
        drop_shard <= 2'd1;
      else if (drop[0])
        drop_shard <= 2'd0;
    end
  end

endmodule
