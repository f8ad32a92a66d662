`timescale 1ns / 1ps

module sdram_model #(
    parameter real T_POWER_UP = 200000.0,
    parameter real T_RCD = 20.0,
    parameter real T_RP = 20.0,
    parameter real T_RAS = 42.0,
    parameter real T_RAS_MAX = 100000.0,
    parameter real T_RC = 63.0,
    parameter real T_RRD = 14.0,
    parameter real T_WR = 15.0,
    parameter real T_RFC = 70.0,
    parameter real T_REFI = 7812.5,
    parameter real T_CK_CL2 = 10.0,
    parameter real T_CK_CL3 = 7.0,
    parameter real T_AC = 5.4,
    parameter real T_OH = 2.7,
    parameter real T_LZ = 1.0,
    parameter real T_HZ = 5.4,
    parameter T_MRD = 2,
    parameter INIT_REFRESHES = 8,
    parameter TABLE_WIDTH = 17,
    parameter REPORT_LIMIT = 20
) (
    input        clock,
    input        cke,
    input        cs_n,
    input        ras_n,
    input        cas_n,
    input        we_n,
    input [1:0]  ba,
    input [12:0] address,
    input [3:0]  dqm,
    inout [31:0] dq
);

  localparam real SLACK = 0.001;
  localparam TABLE_SIZE = 1 << TABLE_WIDTH;

  // counters read by the testbench
  integer error_count = 0;
  integer activate_count = 0;
  integer read_count = 0;
  integer write_count = 0;
  integer refresh_count = 0;
  real    max_refresh_gap = 0.0;
  reg     initialized = 1'b0;

  // sparse storage, open addressing on {bank, row, column}
  reg [23:0] table_key [0:TABLE_SIZE-1];
  reg        table_used [0:TABLE_SIZE-1];
  reg [31:0] table_data [0:TABLE_SIZE-1];
  integer    table_count = 0;
  integer    slot_index;

  initial
    for (slot_index = 0; slot_index < TABLE_SIZE; slot_index = slot_index + 1)
      table_used[slot_index] = 1'b0;

  function integer table_slot;
    input [23:0] key;
    reg [31:0] hash;
    integer slot;
    begin
      hash = key * 32'h9e3779b1;
      slot = hash >> (32 - TABLE_WIDTH);
      while (table_used[slot] && table_key[slot] != key)
        slot = (slot + 1) % TABLE_SIZE;
      table_slot = slot;
    end
  endfunction

  function [31:0] load_word;
    input [23:0] key;
    integer slot;
    begin
      slot = table_slot(key);
      load_word = table_used[slot] ? table_data[slot] : 32'hxxxxxxxx;
    end
  endfunction

  task store_byte;
    input [23:0] key;
    input integer lane;
    input [7:0] value;
    integer slot;
    begin
      slot = table_slot(key);
      if (!table_used[slot]) begin
        if (table_count >= TABLE_SIZE - 1) begin
          report("storage table full, raise TABLE_WIDTH");
        end else begin
          table_used[slot] = 1'b1;
          table_key[slot] = key;
          table_data[slot] = 32'hxxxxxxxx;
          table_count = table_count + 1;
        end
      end
      if (table_used[slot])
        table_data[slot][lane*8 +: 8] = value;
    end
  endtask

  task report;
    input [8*72-1:0] message;
    begin
      error_count = error_count + 1;
      if (error_count <= REPORT_LIMIT)
        $display("sdram_model: %0.1f ns: %0s", $realtime, message);
    end
  endtask

  // device state
  integer edge_count = 0;
  real    now = 0.0;
  real    previous_edge = -1.0;
  reg     power_up_done = 1'b0;
  integer init_refreshes = 0;
  integer cas_latency = 3;
  integer mode_edge = -1000;
  real    last_refresh = 0.0;
  reg     refresh_lapse_reported = 1'b0;
  real    last_activate_any = -1000.0;
  real    last_precharge [0:3];
  real    last_activate [0:3];
  real    last_write_data [0:3];
  reg     bank_open [0:3];
  reg [12:0] bank_row [0:3];

  reg        write_active = 1'b0;
  integer    write_edge = 0;
  reg [1:0]  write_bank = 2'd0;
  reg [12:0] write_row = 13'd0;
  reg [8:0]  write_column = 9'd0;

  reg        read_active = 1'b0;
  integer    read_edge = 0;
  reg [1:0]  read_bank = 2'd0;
  reg [31:0] read_words [0:7];
  integer    read_end_edge = -1000;

  reg [31:0] drive_value = 32'd0;
  reg        drive_enable = 1'b0;

  assign dq = drive_enable ? drive_value : 32'hzzzzzzzz;

  integer bank_index;
  initial
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
      last_precharge[bank_index] = -1000.0;
      last_activate[bank_index] = -1000.0;
      last_write_data[bank_index] = -1000.0;
      bank_open[bank_index] = 1'b0;
      bank_row[bank_index] = 13'd0;
    end

  function [23:0] burst_key;
    input [1:0] bank;
    input [12:0] row;
    input [8:0] column;
    input integer beat;
    reg [2:0] low;
    begin
      low = column[2:0] + beat;
      burst_key = {bank, row, column[8:3], low};
    end
  endfunction

  function all_banks_idle;
    input dummy;
    all_banks_idle = !bank_open[0] && !bank_open[1] && !bank_open[2] && !bank_open[3];
  endfunction

  function real latest_precharge;
    input dummy;
    integer index;
    begin
      latest_precharge = last_precharge[0];
      for (index = 1; index < 4; index = index + 1)
        if (last_precharge[index] > latest_precharge)
          latest_precharge = last_precharge[index];
    end
  endfunction

  task close_bank;
    input integer bank;
    begin
      if (bank_open[bank]) begin
        if (now - last_activate[bank] < T_RAS - SLACK)
          report("tRAS: precharge too soon after ACTIVE");
        if (write_active && write_bank == bank)
          report("precharge cuts a write burst");
        else if (now - last_write_data[bank] < T_WR - SLACK)
          report("tWR: precharge too soon after the last write data");
        if (read_active && read_bank == bank && edge_count < read_edge + 8)
          report("precharge cuts a read burst");
        bank_open[bank] = 1'b0;
        last_precharge[bank] = now;
      end
    end
  endtask

  task check_mode_delay;
    if (edge_count - mode_edge < T_MRD)
      report("tMRD: command too soon after MODE REGISTER SET");
  endtask

  reg [3:0] command;
  integer   beat, lane;
  reg [31:0] bus;

  always @(posedge clock) begin
    edge_count = edge_count + 1;
    now = $realtime;

    // clock period against the programmed latency
    if (initialized && previous_edge >= 0.0) begin
      if (cas_latency == 2 && now - previous_edge < T_CK_CL2 - SLACK)
        report("clock period too short for CAS latency 2");
      if (cas_latency == 3 && now - previous_edge < T_CK_CL3 - SLACK)
        report("clock period too short for CAS latency 3");
    end
    previous_edge = now;

    if (cke !== 1'b1)
      report("CKE not high (power-down and clock suspend are not modeled)");

    // refresh interval
    if (initialized && now - last_refresh > T_REFI + SLACK && !refresh_lapse_reported) begin
      report("refresh interval exceeded");
      refresh_lapse_reported = 1'b1;
    end

    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
      if (bank_open[bank_index] && now - last_activate[bank_index] > T_RAS_MAX)
        report("tRAS max: row open too long");

    // read data on the bus
    if (read_active) begin
      beat = edge_count - read_edge - cas_latency;
      if (beat >= 0 && beat < 8) begin
        bus = dq;
        if (bus !== read_words[beat])
          report("read data disturbed on the bus (contention)");
        drive_value <= #(T_OH) 32'hxxxxxxxx;
        if (beat == 7) begin
          drive_enable <= #(T_HZ) 1'b0;
          read_active = 1'b0;
        end
      end
      beat = beat + 1;
      if (beat >= 0 && beat < 8) begin
        if (beat == 0) begin
          drive_enable <= #(T_LZ) 1'b1;
          drive_value <= #(T_LZ) 32'hxxxxxxxx;
        end
        drive_value <= #(T_AC) read_words[beat];
      end
    end

    // command
    command = {cs_n, ras_n, cas_n, we_n};
    if (cs_n === 1'b1) begin
      command = 4'b0111;
    end else if (^command === 1'bx) begin
      report("command pins unknown");
      command = 4'b0111;
    end

    if (command != 4'b0111 && !initialized) begin
      // power-up and initialization sequence
      if (!power_up_done) begin
        if (command == 4'b0010 && address[10] && now >= T_POWER_UP - SLACK) begin
          power_up_done = 1'b1;
          for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
            last_precharge[bank_index] = now;
        end else begin
          report("command before the power-up wait and PRECHARGE ALL");
        end
      end else if (command == 4'b0010 && address[10]) begin
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
          last_precharge[bank_index] = now;
      end else if (command == 4'b0001) begin
        if (now - latest_precharge(0) < T_RP - SLACK)
          report("tRP: REFRESH too soon after PRECHARGE");
        if (init_refreshes > 0 && now - last_refresh < T_RFC - SLACK)
          report("tRFC: REFRESH too soon after REFRESH");
        init_refreshes = init_refreshes + 1;
        last_refresh = now;
      end else if (command == 4'b0000) begin
        if (init_refreshes < INIT_REFRESHES)
          report("MODE REGISTER SET before the initialization refreshes");
        if (now - last_refresh < T_RFC - SLACK)
          report("tRFC: MODE REGISTER SET too soon after REFRESH");
        set_mode(0);
        initialized = 1'b1;
        last_refresh = now;
      end else begin
        report("command before initialization");
      end
    end else if (command != 4'b0111) begin
      case (command)
        4'b0011: begin
          check_mode_delay;
          activate_count = activate_count + 1;
          if (bank_open[ba])
            report("ACTIVE to an open bank");
          if (now - last_precharge[ba] < T_RP - SLACK)
            report("tRP: ACTIVE too soon after PRECHARGE");
          if (now - last_activate[ba] < T_RC - SLACK)
            report("tRC: ACTIVE too soon after ACTIVE to the same bank");
          if (now - last_activate_any < T_RRD - SLACK)
            report("tRRD: ACTIVE too soon after ACTIVE");
          if (now - last_refresh < T_RFC - SLACK)
            report("tRFC: ACTIVE too soon after REFRESH");
          bank_open[ba] = 1'b1;
          bank_row[ba] = address;
          last_activate[ba] = now;
          last_activate_any = now;
        end

        4'b0101, 4'b0100: begin
          check_mode_delay;
          if (!bank_open[ba])
            report("READ or WRITE to a closed bank");
          if (now - last_activate[ba] < T_RCD - SLACK)
            report("tRCD: READ or WRITE too soon after ACTIVE");
          if (address[10])
            report("auto precharge is not used by this controller");
          if (write_active || (read_active && edge_count < read_edge + 8))
            report("burst interrupted by another READ or WRITE");
          if (command == 4'b0100) begin
            if (edge_count < read_end_edge + 2)
              report("WRITE too soon after read data (bus turnaround)");
            write_count = write_count + 1;
            write_active = 1'b1;
            write_edge = edge_count;
            write_bank = ba;
            write_row = bank_row[ba];
            write_column = address[8:0];
          end else begin
            read_count = read_count + 1;
            read_active = 1'b1;
            read_edge = edge_count;
            read_bank = ba;
            read_end_edge = edge_count + cas_latency + 7;
            for (beat = 0; beat < 8; beat = beat + 1)
              read_words[beat] = load_word(burst_key(ba, bank_row[ba], address[8:0], beat));
          end
        end

        4'b0010: begin
          check_mode_delay;
          if (address[10]) begin
            for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
              close_bank(bank_index);
          end else begin
            close_bank(ba);
          end
        end

        4'b0001: begin
          check_mode_delay;
          if (!all_banks_idle(0))
            report("REFRESH with a bank open");
          if (now - latest_precharge(0) < T_RP - SLACK)
            report("tRP: REFRESH too soon after PRECHARGE");
          if (now - last_refresh < T_RFC - SLACK)
            report("tRFC: REFRESH too soon after REFRESH");
          if (now - last_refresh > max_refresh_gap)
            max_refresh_gap = now - last_refresh;
          refresh_count = refresh_count + 1;
          last_refresh = now;
          refresh_lapse_reported = 1'b0;
        end

        4'b0000: begin
          check_mode_delay;
          if (!all_banks_idle(0))
            report("MODE REGISTER SET with a bank open");
          if (now - latest_precharge(0) < T_RP - SLACK)
            report("tRP: MODE REGISTER SET too soon after PRECHARGE");
          set_mode(0);
        end

        default:
          report("BURST TERMINATE is not used by this controller");
      endcase
    end

    // write data, beat 0 with the command
    if (write_active) begin
      beat = edge_count - write_edge;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (dqm[lane] === 1'b0) begin
          if (^dq[lane*8 +: 8] === 1'bx)
            report("write data unknown on an unmasked byte");
          store_byte(burst_key(write_bank, write_row, write_column, beat), lane, dq[lane*8 +: 8]);
        end else if (dqm[lane] !== 1'b1) begin
          report("DQM unknown during a write burst");
        end
      end
      if (beat == 7) begin
        write_active = 1'b0;
        last_write_data[write_bank] = now;
      end
    end
  end

  task set_mode;
    input dummy;
    begin
      mode_edge = edge_count;
      if (ba !== 2'b00 || address[12:7] !== 6'd0)
        report("MODE REGISTER SET with reserved or write burst bits set");
      if (address[2:0] !== 3'b011 || address[3] !== 1'b0)
        report("MODE REGISTER SET: burst must be 8, sequential");
      if (address[6:4] == 3'd2 || address[6:4] == 3'd3)
        cas_latency = address[6:4];
      else
        report("MODE REGISTER SET: CAS latency must be 2 or 3");
    end
  endtask

endmodule
