`timescale 1ps / 1ps

module trace_sdram_controller #(
    parameter CAS_LATENCY = 3,
    parameter T_RCD = 2,
    parameter T_RP = 2,
    parameter T_RAS = 5,
    parameter T_RC = 7,
    parameter T_WR = 2,
    parameter T_RFC = 7,
    parameter T_MRD = 2,
    parameter REFRESH_INTERVAL = 700,
    parameter POWER_UP_CYCLES = 20000,
    parameter INIT_REFRESHES = 8,
    parameter CAPTURE_DELAY = 0
) (
    input             clock,
    input             reset,
    output reg        ready,

    input             write_request,
    input      [20:0] write_burst,
    output reg        write_accept,
    output     [2:0]  write_beat,
    input      [31:0] write_data,
    input      [3:0]  write_byte_enable,
    output reg        write_done,

    input             read_request,
    input      [20:0] read_burst,
    output reg        read_accept,
    output            read_data_valid,
    output     [31:0] read_data,

    output reg        sdram_cke,
    output            sdram_cs_n,
    output            sdram_ras_n,
    output            sdram_cas_n,
    output            sdram_we_n,
    output reg [1:0]  sdram_ba,
    output reg [12:0] sdram_address,
    output reg [3:0]  sdram_dqm,
    output reg [31:0] sdram_dq_out,
    output reg        sdram_dq_enable,
    input      [31:0] sdram_dq_in
);

  // commands as {cs_n, ras_n, cas_n, we_n}
  localparam [3:0] INHIBIT   = 4'b1111;
  localparam [3:0] NOP       = 4'b0111;
  localparam [3:0] ACTIVE    = 4'b0011;
  localparam [3:0] READ      = 4'b0101;
  localparam [3:0] WRITE     = 4'b0100;
  localparam [3:0] PRECHARGE = 4'b0010;
  localparam [3:0] REFRESH   = 4'b0001;
  localparam [3:0] MODE      = 4'b0000;

  // burst length 8, sequential, programmed write bursts
  localparam [2:0]  LATENCY_CODE = CAS_LATENCY;
  localparam [12:0] MODE_VALUE = {6'b000000, LATENCY_CODE, 4'b0011};

  // one-hot states
  localparam POWER_UP       = 0;
  localparam INIT_REFRESH   = 1;
  localparam INIT_MODE      = 2;
  localparam IDLE           = 3;
  localparam ACTIVATED      = 4;
  localparam WRITING        = 5;
  localparam WRITE_RECOVERY = 6;
  localparam READING        = 7;

  localparam PIPE_TOP = CAS_LATENCY + CAPTURE_DELAY;

  reg [7:0]  state;
  reg [3:0]  command;
  reg [14:0] power_up_count;
  reg        power_up_done;
  reg [3:0]  timer;
  reg        timer_done;
  reg [11:0] refresh_timer;
  reg        refresh_due;
  reg [4:0]  since_active;
  reg        row_cycle_met;
  reg        active_time_met;
  reg [3:0]  refreshes_left;
  reg        access_write;
  reg [1:0]  access_bank;
  reg [8:0]  access_column;
  reg [2:0]  beat;
  reg        read_flag;
  reg [2:0]  read_beats_left;
  reg [PIPE_TOP:0] read_pipe;
  reg [31:0] dq_capture;

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  wire read_busy = read_flag || (|read_pipe);

  // The arbiter decides one clock ahead of the command. A request can only
  // vanish after its choice when the writer or read engine is reset, and
  // they ignore the accept and the data of such an access.
  reg        choose_write, choose_read;
  reg [20:0] start_burst;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      choose_write <= 1'b0;
      choose_read <= 1'b0;
      start_burst <= 21'd0;
    end else begin
      choose_write <= write_request;
      choose_read <= !write_request && read_request && !read_busy;
      start_burst <= write_request ? write_burst : read_burst;
    end
  end

  // Every access opens a row, moves one burst of 8 and precharges, so the
  // row timing is counted from the last ACTIVE alone.
  wire idle_ready = state[IDLE] && timer_done;
  wire start_refresh = idle_ready && refresh_due;
  wire start_access = idle_ready && !refresh_due && row_cycle_met && (choose_write || choose_read);
  wire issue_column = state[ACTIVATED] && timer_done;
  wire issue_precharge = (state[WRITE_RECOVERY] || state[READING]) && timer_done && active_time_met;

  assign write_beat = state[WRITING] ? beat : 3'd0;

  // timing counters
  always @(posedge clock or posedge reset) begin
    if (reset) begin
      power_up_count <= POWER_UP_CYCLES - 1;
      power_up_done <= 1'b0;
      since_active <= 5'h1f;
      row_cycle_met <= 1'b1;
      active_time_met <= 1'b1;
      refresh_timer <= 12'd0;
      refresh_due <= 1'b0;
    end else begin
      if (!power_up_done) begin
        power_up_count <= power_up_count - 15'd1;
        power_up_done <= power_up_count == 15'd1;
      end

      if (start_access) begin
        since_active <= 5'd0;
        row_cycle_met <= 1'b0;
        active_time_met <= 1'b0;
      end else if (since_active != 5'h1f) begin
        since_active <= since_active + 5'd1;
        row_cycle_met <= since_active >= T_RC - 2;
        active_time_met <= since_active >= T_RAS - 2;
      end

      if (start_refresh || (state[INIT_MODE] && timer_done)) begin
        refresh_timer <= 12'd0;
        refresh_due <= 1'b0;
      end else if (ready) begin
        if (refresh_timer != 12'hfff)
          refresh_timer <= refresh_timer + 12'd1;
        refresh_due <= refresh_timer >= REFRESH_INTERVAL - 2;
      end
    end
  end

  // command sequence
  // The timer counts down to the next legal command and is only reloaded
  // while it is done.
  always @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= 8'd1 << POWER_UP;
      command <= INHIBIT;
      timer <= 4'd0;
      timer_done <= 1'b1;
      refreshes_left <= 4'd0;
      ready <= 1'b0;
      access_write <= 1'b0;
      access_bank <= 2'd0;
      access_column <= 9'd0;
      beat <= 3'd0;
      write_accept <= 1'b0;
      write_done <= 1'b0;
      read_accept <= 1'b0;
      sdram_cke <= 1'b1;
      sdram_ba <= 2'd0;
      sdram_address <= 13'd0;
      sdram_dqm <= 4'hf;
      sdram_dq_out <= 32'd0;
      sdram_dq_enable <= 1'b0;
    end else begin
      command <= state[POWER_UP] ? INHIBIT : NOP;
      write_accept <= 1'b0;
      write_done <= 1'b0;
      read_accept <= 1'b0;
      sdram_dqm <= 4'h0;
      sdram_dq_enable <= 1'b0;

      if (!timer_done) begin
        timer <= timer - 4'd1;
        timer_done <= timer == 4'd1;
      end

      // initialization
      if (state[POWER_UP] && power_up_done) begin
        command <= PRECHARGE;
        sdram_address <= 13'h0400;
        timer <= T_RP - 1;
        timer_done <= T_RP == 1;
        refreshes_left <= INIT_REFRESHES;
        state <= 8'd1 << INIT_REFRESH;
      end

      if (state[INIT_REFRESH] && timer_done) begin
        command <= REFRESH;
        timer <= T_RFC - 1;
        timer_done <= T_RFC == 1;
        refreshes_left <= refreshes_left - 4'd1;
        if (refreshes_left == 4'd1)
          state <= 8'd1 << INIT_MODE;
      end

      if (state[INIT_MODE] && timer_done) begin
        command <= MODE;
        sdram_ba <= 2'd0;
        sdram_address <= MODE_VALUE;
        timer <= T_MRD - 1;
        timer_done <= T_MRD == 1;
        ready <= 1'b1;
        state <= 8'd1 << IDLE;
      end

      // refresh and access
      if (start_refresh) begin
        command <= REFRESH;
        timer <= T_RFC - 1;
        timer_done <= T_RFC == 1;
      end

      if (start_access) begin
        command <= ACTIVE;
        sdram_ba <= start_burst[7:6];
        sdram_address <= start_burst[20:8];
        access_write <= choose_write;
        access_bank <= start_burst[7:6];
        access_column <= {start_burst[5:0], 3'b000};
        write_accept <= choose_write;
        read_accept <= !choose_write;
        timer <= T_RCD - 1;
        timer_done <= T_RCD == 1;
        state <= 8'd1 << ACTIVATED;
      end

      if (issue_column) begin
        sdram_ba <= access_bank;
        sdram_address <= {4'b0000, access_column};
        if (access_write) begin
          command <= WRITE;
          beat <= 3'd1;
          state <= 8'd1 << WRITING;
        end else begin
          command <= READ;
          timer <= 4'd7;
          timer_done <= 1'b0;
          state <= 8'd1 << READING;
        end
      end

      // write data, beat 0 with the command
      if ((issue_column && access_write) || state[WRITING]) begin
        sdram_dq_out <= write_data;
        sdram_dqm <= ~write_byte_enable;
        sdram_dq_enable <= 1'b1;
      end

      if (state[WRITING]) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          timer <= T_WR - 1;
          timer_done <= T_WR == 1;
          state <= 8'd1 << WRITE_RECOVERY;
        end
      end

      // a read burst is never cut short by its precharge
      if (issue_precharge) begin
        command <= PRECHARGE;
        sdram_ba <= access_bank;
        sdram_address <= 13'h0000;
        write_done <= state[WRITE_RECOVERY];
        timer <= T_RP - 1;
        timer_done <= T_RP == 1;
        state <= 8'd1 << IDLE;
      end
    end
  end

  // read beats, CAS_LATENCY + 1 + CAPTURE_DELAY edges after the command
  always @(posedge clock or posedge reset) begin
    if (reset) begin
      read_flag <= 1'b0;
      read_beats_left <= 3'd0;
      read_pipe <= {(PIPE_TOP+1){1'b0}};
    end else begin
      if (issue_column && !access_write) begin
        read_flag <= 1'b1;
        read_beats_left <= 3'd7;
      end else if (read_beats_left != 3'd0) begin
        read_flag <= 1'b1;
        read_beats_left <= read_beats_left - 3'd1;
      end else begin
        read_flag <= 1'b0;
      end
      read_pipe <= {read_pipe[PIPE_TOP-1:0], read_flag};
    end
  end

  always @(posedge clock)
    dq_capture <= sdram_dq_in;

  assign read_data_valid = read_pipe[PIPE_TOP];
  assign read_data = dq_capture;

endmodule
