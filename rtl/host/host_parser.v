`timescale 1ps / 1ps

module host_parser (
    input             clock,
    input             reset,

    input             receive_valid,
    output            receive_ready,
    input      [7:0]  receive_data,

    output            transmit_valid,
    input             transmit_ready,
    output     [9:0]  transmit_data,

    input             trace_done,

    output reg        register_write,
    output reg        register_read,
    output reg        register_check,
    output reg        register_burst,
    output reg [15:0] register_address,
    output reg [31:0] register_write_data,
    input      [31:0] register_read_data,
    input             register_read_valid,
    input             register_write_valid,
    input      [1:0]  register_status,

    output reg        unknown_command
);

  localparam STATUS_ADDRESS = 16'h0011;
  localparam FLAGS_ADDRESS = 16'h0012;
  localparam [31:0] TRACE_LIMIT = 32'h0400_0000;

  // response entries {kind, byte}
  localparam [1:0] DATA = 2'd0;
  localparam [1:0] LAST = 2'd1;
  localparam [1:0] PARAMETER = 2'd2;
  localparam [1:0] TRACE = 2'd3;

  localparam COMMAND = 4'd0;
  localparam COLLECT = 4'd1;
  localparam WRITE = 4'd2;
  localparam READ = 4'd3;
  localparam BURST = 4'd4;
  localparam BURST_WORD = 4'd5;
  localparam TRACE_REQUEST = 4'd6;
  localparam STATUS = 4'd7;
  localparam STATUS_FLAGS = 4'd8;
  localparam WAIT = 4'd9;
  localparam EMIT = 4'd10;
  localparam TRACE_WAIT = 4'd11;
  localparam BURST_NEXT = 4'd12;
  localparam BURST_END = 4'd13;

  reg [3:0]  state, collected_state, waiting_state;
  reg [2:0]  needed;
  reg [63:0] arguments;
  reg [99:0] response;
  reg [3:0]  response_count;

  reg [15:0] burst_address;
  reg [23:0] burst_remaining;
  reg [23:0] burst_written;
  reg [1:0]  burst_status;
  reg        burst_skip;
  reg        burst_outstanding;
  reg        trace_requested;
  reg [31:0] status_word;

  wire byte_taken = receive_valid && receive_ready;
  wire register_done = register_read_valid || register_write_valid;

  assign receive_ready = !reset && (state == COMMAND || state == COLLECT);
  assign transmit_valid = state == EMIT;
  assign transmit_data = response[99:90];

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= COMMAND;
      collected_state <= COMMAND;
      waiting_state <= COMMAND;
      needed <= 3'd0;
      arguments <= 64'd0;
      response <= 100'd0;
      response_count <= 4'd0;
      burst_address <= 16'h0000;
      burst_remaining <= 24'd0;
      burst_written <= 24'd0;
      burst_status <= 2'd0;
      burst_skip <= 1'b0;
      burst_outstanding <= 1'b0;
      trace_requested <= 1'b0;
      status_word <= 32'd0;
      register_write <= 1'b0;
      register_read <= 1'b0;
      register_check <= 1'b0;
      register_burst <= 1'b0;
      register_address <= 16'h0000;
      register_write_data <= 32'd0;
      unknown_command <= 1'b0;
    end else begin
      register_write <= 1'b0;
      register_read <= 1'b0;
      register_check <= 1'b0;
      unknown_command <= 1'b0;

      // a burst word is answered while the next one is collected
      if (burst_outstanding && register_write_valid) begin
        burst_outstanding <= 1'b0;
        if (register_status == 2'd0)
          burst_written <= burst_written + 24'd1;
        else if (burst_status == 2'd0)
          burst_status <= register_status;
      end

      case (state)
        COMMAND: begin
          register_burst <= 1'b0;
          if (byte_taken) begin
            case (receive_data)
              8'h00: state <= COMMAND;
              8'h01: begin needed <= 3'd6; collected_state <= WRITE; state <= COLLECT; end
              8'h02: begin needed <= 3'd2; collected_state <= READ; state <= COLLECT; end
              8'h03: begin needed <= 3'd5; collected_state <= BURST; state <= COLLECT; end
              8'h04: begin needed <= 3'd0; collected_state <= TRACE_REQUEST; state <= COLLECT; end
              8'h05: state <= STATUS;
              default: begin
                response <= {DATA, 8'hFF, LAST, receive_data, 80'd0};
                response_count <= 4'd2;
                unknown_command <= 1'b1;
                state <= EMIT;
              end
            endcase
          end
        end

        // needed counts the bytes still to come, 0 standing for 8
        COLLECT: begin
          if (byte_taken) begin
            arguments <= {arguments[55:0], receive_data};
            needed <= needed - 3'd1;
            if (needed == 3'd1)
              state <= collected_state;
          end
        end

        WRITE: begin
          register_write <= 1'b1;
          register_address <= arguments[47:32];
          register_write_data <= arguments[31:0];
          waiting_state <= WRITE;
          state <= WAIT;
        end

        READ: begin
          register_read <= 1'b1;
          register_address <= arguments[15:0];
          waiting_state <= READ;
          state <= WAIT;
        end

        // a burst is decided once, at its header
        BURST: begin
          register_check <= 1'b1;
          register_address <= arguments[39:24];
          burst_address <= arguments[39:24];
          burst_remaining <= arguments[23:0];
          burst_written <= 24'd0;
          waiting_state <= BURST;
          state <= WAIT;
        end

        // the words of a refused burst are still counted as refused writes
        BURST_WORD: begin
          if (burst_skip) begin
            state <= BURST_NEXT;
          end else begin
            register_write <= 1'b1;
            register_burst <= 1'b1;
            register_address <= burst_address;
            register_write_data <= arguments[31:0];
            burst_outstanding <= 1'b1;
            state <= BURST_NEXT;
          end
        end

        BURST_NEXT: begin
          burst_remaining <= burst_remaining - 24'd1;
          if (burst_remaining == 24'd1) begin
            state <= BURST_END;
          end else begin
            needed <= 3'd4;
            collected_state <= BURST_WORD;
            state <= COLLECT;
          end
        end

        BURST_END: begin
          if (!burst_outstanding) begin
            response <= {DATA, 8'h83, DATA, 6'd0, burst_status, DATA, burst_written[23:16],
                         DATA, burst_written[15:8], LAST, burst_written[7:0], 50'd0};
            response_count <= 4'd5;
            state <= EMIT;
          end
        end

        TRACE_REQUEST: begin
          trace_requested <= arguments[31:0] <= TRACE_LIMIT;
          if (arguments[31:0] > TRACE_LIMIT) begin
            response <= {DATA, 8'h84, LAST, 8'h02, 80'd0};
            response_count <= 4'd2;
            state <= EMIT;
          end else begin
            response <= {DATA, 8'h84,
                         PARAMETER, arguments[63:56], PARAMETER, arguments[55:48],
                         PARAMETER, arguments[47:40], PARAMETER, arguments[39:32],
                         PARAMETER, arguments[31:24], PARAMETER, arguments[23:16],
                         PARAMETER, arguments[15:8], PARAMETER, arguments[7:0],
                         TRACE, 8'h00};
            response_count <= 4'd10;
            state <= EMIT;
          end
        end

        STATUS: begin
          register_read <= 1'b1;
          register_address <= STATUS_ADDRESS;
          waiting_state <= STATUS;
          state <= WAIT;
        end

        STATUS_FLAGS: begin
          register_read <= 1'b1;
          register_address <= FLAGS_ADDRESS;
          waiting_state <= STATUS_FLAGS;
          state <= WAIT;
        end

        WAIT: begin
          if (register_done) begin
            case (waiting_state)
              WRITE: begin
                response <= {DATA, 8'h81, LAST, 6'd0, register_status, 80'd0};
                response_count <= 4'd2;
                state <= EMIT;
              end

              READ: begin
                response <= {DATA, 8'h82, DATA, 6'd0, register_status,
                             DATA, register_read_data[31:24], DATA, register_read_data[23:16],
                             DATA, register_read_data[15:8], LAST, register_read_data[7:0], 40'd0};
                response_count <= 4'd6;
                state <= EMIT;
              end

              BURST: begin
                burst_status <= register_status;
                burst_skip <= register_status == 2'd2;
                if (burst_remaining == 24'd0) begin
                  response <= {DATA, 8'h83, DATA, 6'd0, register_status, DATA, 8'h00,
                               DATA, 8'h00, LAST, 8'h00, 50'd0};
                  response_count <= 4'd5;
                  state <= EMIT;
                end else begin
                  needed <= 3'd4;
                  collected_state <= BURST_WORD;
                  state <= COLLECT;
                end
              end

              STATUS: begin
                status_word <= register_read_data;
                state <= STATUS_FLAGS;
              end

              default: begin
                response <= {DATA, 8'h85, DATA, 8'h00,
                             DATA, status_word[31:24], DATA, status_word[23:16],
                             DATA, status_word[15:8], DATA, status_word[7:0],
                             DATA, register_read_data[31:24], DATA, register_read_data[23:16],
                             DATA, register_read_data[15:8], LAST, register_read_data[7:0]};
                response_count <= 4'd10;
                state <= EMIT;
              end
            endcase
          end
        end

        EMIT: begin
          if (transmit_ready) begin
            response <= {response[89:0], 10'd0};
            response_count <= response_count - 4'd1;
            if (response_count == 4'd1)
              state <= trace_requested ? TRACE_WAIT : COMMAND;
          end
        end

        TRACE_WAIT: begin
          if (trace_done) begin
            trace_requested <= 1'b0;
            state <= COMMAND;
          end
        end

        default: state <= COMMAND;
      endcase
    end
  end

endmodule
