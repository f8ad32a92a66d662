`timescale 1ps / 1ps

module return_deserializer (
    input             clock_pin,
    input      [2:0]  data_pins,
    output reg        present,
    output reg        aligned,
    output reg [47:0] word,
    output reg        strobe,
    output reg        lost
);

  localparam real LOSS_TIME = 1.0e6;
  localparam [47:0] TRAINING_A = 48'hFFFFFF000000;
  localparam [47:0] TRAINING_B = 48'hFFF000000000;

  reg [2:0]  rise_bits;
  reg [5:0]  group;
  reg [47:0] assembly;
  integer    group_count;
  integer    zero_run;
  integer    position;
  reg        first_word;
  real       last_edge;

  initial begin
    present = 1'b0;
    aligned = 1'b0;
    word = 48'd0;
    strobe = 1'b0;
    lost = 1'b0;
    zero_run = 0;
    group_count = 0;
    first_word = 1'b0;
    last_edge = -1.0e9;
  end

  // the rising half carries the first three bits of each tx clock
  always @(posedge clock_pin) begin
    last_edge = $realtime;
    present = 1'b1;
    rise_bits = data_pins;
  end

  always @(negedge clock_pin) begin
    last_edge = $realtime;
    group = {rise_bits, data_pins};
    if (present) begin
      if (!aligned) begin
        if (zero_run >= 24 && group[5]) begin
          aligned = 1'b1;
          first_word = 1'b1;
          assembly = {group, 42'd0};
          group_count = 1;
        end else if (group == 6'd0) begin
          zero_run = zero_run + 6;
        end else begin
          zero_run = 0;
          for (position = 0; position < 6 && !group[position]; position = position + 1)
            zero_run = zero_run + 1;
        end
      end else begin
        assembly[47 - 6 * group_count -: 6] = group;
        group_count = group_count + 1;
        if (group_count == 8) begin
          group_count = 0;
          // a false lock shows up as a first word that is not training
          if (first_word && assembly != TRAINING_A && assembly != TRAINING_B) begin
            aligned = 1'b0;
            zero_run = 0;
          end else begin
            word = assembly;
            strobe = ~strobe;
          end
          first_word = 1'b0;
        end
      end
    end
  end

  // clock loss after 1 us without an edge
  always begin
    #100000;
    if (present && $realtime - last_edge > LOSS_TIME) begin
      present = 1'b0;
      aligned = 1'b0;
      zero_run = 0;
      lost = ~lost;
    end
  end

endmodule
