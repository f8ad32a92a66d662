`timescale 1ps / 1ps

module trace_tap #(
    parameter FIFO_ADDRESS_WIDTH = 11
) (
    input                         clock,
    input                         reset,

    input                         trace_enable,
    input                         trace_valid,
    input      [47:0]             trace_data,
    input                         trace_last,

    input                         fifo_flush,
    input  [FIFO_ADDRESS_WIDTH:0] fifo_level,
    output reg                    fifo_write,
    output reg [48:0]             fifo_data,

    output reg                    unit_dropped
);

  localparam DEPTH = 1 << FIFO_ADDRESS_WIDTH;
  localparam [3:0] RESULT_TYPE = 4'h1;
  localparam [3:0] DIGEST_TYPE = 4'hD;

  // a unit is a result record and the digest record after it, its length
  // set by the format bit of the result header
  localparam [7:0] DIGEST_WORDS = 8'd8;
  localparam [7:0] UNIT_WORDS_420 = 8'd106;
  localparam [7:0] UNIT_WORDS_422 = 8'd117;

  // input stage
  reg        word_valid;
  reg [47:0] word_data;
  reg        word_last;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_data <= 48'd0;
      word_last <= 1'b0;
    end else begin
      word_valid <= trace_valid;
      word_data <= trace_data;
      word_last <= trace_last;
    end
  end

  // The flush is asserted asynchronously, so it is resynchronized before it
  // steers any decision here.
  wire flush_seen;

  synchronizer #(
      .RESET_VALUE(1'b1)
  ) flush_crossing (
      .clock(clock),
      .reset_n(!reset),
      .data_in(fifo_flush),
      .data_out(flush_seen)
  );

  reg       in_record;
  reg       digest_due;
  reg       unit_kept;
  reg       record_digest;
  reg       record_result;
  reg [2:0] word_index;
  reg [15:0] drops_since_digest;

  // A digest that follows a result belongs to its unit. Any other record
  // opens a unit of its own and is checked for room at its first word. The
  // word registered for writing is not yet in fifo_level, so it is added.
  wire first_word = word_valid && !in_record;
  wire [3:0] record_type = word_data[47:44];
  wire header_digest = record_type == DIGEST_TYPE;
  wire continues_unit = first_word && header_digest && digest_due;
  wire opens_unit = first_word && !continues_unit;
  wire [7:0] unit_words = header_digest ? DIGEST_WORDS : word_data[3] ? UNIT_WORDS_422 : UNIT_WORDS_420;
  wire [FIFO_ADDRESS_WIDTH+1:0] level_pending = fifo_level + fifo_write;
  wire fits = !flush_seen && level_pending + {{(FIFO_ADDRESS_WIDTH - 6){1'b0}}, unit_words} <= DEPTH;

  wire kept_now = opens_unit ? trace_enable && fits : unit_kept;
  wire refuse = opens_unit && trace_enable && !fits;
  wire abort = unit_kept && flush_seen && (in_record || digest_due);
  wire keep = word_valid && kept_now && !flush_seen;
  wire patch = !first_word && record_digest && word_index == 3'd2;
  wire unit_end = word_last && (first_word ? header_digest : record_digest);

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      in_record <= 1'b0;
      digest_due <= 1'b0;
      unit_kept <= 1'b0;
      record_digest <= 1'b0;
      record_result <= 1'b0;
      word_index <= 3'd0;
      drops_since_digest <= 16'd0;
      unit_dropped <= 1'b0;
      fifo_write <= 1'b0;
      fifo_data <= 49'd0;
    end else begin
      if (word_valid) begin
        in_record <= !word_last;
        word_index <= first_word ? 3'd1 : (word_index == 3'd7 ? 3'd7 : word_index + 3'd1);
      end

      if (first_word) begin
        record_digest <= header_digest;
        record_result <= record_type == RESULT_TYPE;
      end

      if (word_valid && word_last)
        digest_due <= first_word ? record_type == RESULT_TYPE : record_result;

      if (opens_unit)
        unit_kept <= trace_enable && fits;
      if (abort)
        unit_kept <= 1'b0;

      // drop counts
      unit_dropped <= refuse || abort;
      if ((refuse || abort) && drops_since_digest != 16'hffff)
        drops_since_digest <= drops_since_digest + 16'd1;
      else if (keep && patch)
        drops_since_digest <= 16'd0;

      fifo_write <= keep;
      fifo_data <= {unit_end, word_data[47:16], (keep && patch) ? drops_since_digest : word_data[15:0]};
    end
  end

endmodule
