// Top-level testbench of txdfe. Each run is chosen with +test=NAME. The
// transmit runs replay a stimulus file from tests/cases: everything is
// configured over APB with the carrier off, then the carrier request rises
// at a fixed dsp_clk cycle, so that the reference model gives the exact DAC
// stream. The runs also check what the specification fixes without the
// model: word spacing, latency, frame ends, levels, phase and the APB rules.
module txdfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // timing constants: L_CMD_DOC is the documented latency from the
  // accepting edge to the centre of a word's first sample at the DAC port
  localparam int L_CMD_DOC = 1287;
  localparam int ALIGN = 4096;
  localparam int BLOCK = 256;
  localparam int RAW_SAMPLES = 512;
  localparam int APB_TIMEOUT = 200;
  localparam int STIM_DEPTH = 4096;
  localparam int EXP_DEPTH = 16384;
  localparam int MAX_EVENTS = 4096;

  // register map
  localparam logic [13:0] A_ID = 14'h000;
  localparam logic [13:0] A_CTRL = 14'h004;
  localparam logic [13:0] A_STATUS = 14'h008;
  localparam logic [13:0] A_EVENTS = 14'h00C;
  localparam logic [13:0] A_PIE0 = 14'h010;
  localparam logic [13:0] A_PIE1 = 14'h014;
  localparam logic [13:0] A_EDGE = 14'h018;
  localparam logic [13:0] A_CH_BASE = 14'h020;
  localparam logic [13:0] A_CH_STEP = 14'h024;
  localparam logic [13:0] A_HOP = 14'h028;
  localparam logic [13:0] A_DWELL = 14'h02C;
  localparam logic [13:0] A_LISTEN = 14'h030;
  localparam logic [13:0] A_THRESH = 14'h034;
  localparam logic [13:0] A_ENERGY = 14'h038;
  localparam logic [13:0] A_CAPTURE = 14'h03C;
  localparam logic [13:0] A_FCW = 14'h040;
  localparam logic [13:0] A_FIR = 14'h080;
  localparam logic [13:0] A_HOP_LIST = 14'h100;
  localparam logic [13:0] A_EDGE_TABLE = 14'h400;
  localparam logic [13:0] A_CAPTURE_BUF = 14'h1000;
  localparam logic [13:0] A_LUT = 14'h2000;

  // ID: block and all-layer revision; a metal-only change sets the metal
  // revision that the runs expect with +metal_revision=HEX
  localparam logic [23:0] ID_FIXED = 24'h7DFE04;

  localparam int ST_OFF = 0;
  localparam int ST_LISTEN = 1;
  localparam int ST_RAMP_UP = 2;
  localparam int ST_CW = 3;
  localparam int ST_MOD = 4;
  localparam int ST_RAMP_DOWN = 5;

  localparam int EV_UNDERRUN = 0;
  localparam int EV_LBT_BUSY = 1;
  localparam int EV_LBT_CLEAR = 2;
  localparam int EV_HOP_DONE = 3;
  localparam int EV_CAP_DONE = 4;
  localparam int STATUS_LBT_LAST = 6;

  // stimulus and expected-output opcodes of tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_SEGMENT = 8'h02;
  localparam logic [7:0] OP_WORD = 8'h03;
  localparam logic [7:0] OP_CARRIER = 8'h04;
  localparam logic [7:0] OP_SEGMENT_END = 8'h05;
  localparam logic [7:0] OP_ADC = 8'h06;
  localparam logic [7:0] OP_CAPTURE = 8'h07;
  localparam logic [7:0] EXP_END = 8'h00;
  localparam logic [7:0] EXP_SEGMENT = 8'h10;
  localparam logic [7:0] EXP_ACCEPT = 8'h11;
  localparam logic [7:0] EXP_FRAME_END = 8'h12;
  localparam logic [7:0] EXP_HOP_PENDING = 8'h13;
  localparam logic [7:0] EXP_HASH = 8'h14;
  localparam logic [7:0] EXP_SAMPLE = 8'h15;
  localparam logic [7:0] EXP_BLOCKS = 8'h16;
  localparam logic [7:0] EXP_DAC_HASH = 8'h17;
  localparam logic [7:0] EXP_WINDOW = 8'h18;
  localparam logic [7:0] EXP_READ = 8'h19;
  localparam logic [7:0] EXP_TX = 8'h1A;
  localparam logic [7:0] EXP_NO_REFERENCE = 8'h1F;

  localparam real PI = 3.14159265358979;

  // ports
  logic        dsp_clk;
  logic        dsp_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        ctl_cmd_valid;
  logic        ctl_cmd_ready;
  logic [31:0] ctl_cmd_data;
  logic        ctl_carrier_on;
  logic        ctl_frame_end;
  logic        ctl_hop_pending;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic [13:0] adc_i;
  logic [13:0] adc_q;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  txdfe dut (
    .dsp_clk         (dsp_clk),
    .dsp_rst_n       (dsp_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .ctl_cmd_valid   (ctl_cmd_valid),
    .ctl_cmd_ready   (ctl_cmd_ready),
    .ctl_cmd_data    (ctl_cmd_data),
    .ctl_carrier_on  (ctl_carrier_on),
    .ctl_frame_end   (ctl_frame_end),
    .ctl_hop_pending (ctl_hop_pending),
    .dac_i           (dac_i),
    .dac_q           (dac_q),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string test_name;
  logic [7:0]  metal_revision;
  logic [31:0] id_value;
  real   dsp_period_ns;
  real   apb_period_ns;
  int    errors;
  int    reports;
  bit    dsp_clk_run;
  realtime fall_time;
  int      dump_from;

  // failure report
  function automatic void fail(string message);
    errors++;
    reports++;
    if (reports <= 40)
      $display("CHECK FAIL @%0t %s: %s", $time, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE @%0t %s: %s", $time, test_name, message);
  endfunction

  function automatic int s14(logic [13:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int s16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // clocks
  initial begin
    dsp_clk = 1'b0;
    dsp_clk_run = 1'b1;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns))
      dsp_period_ns = 7.518;
    forever begin
      #(dsp_period_ns * 0.5 * 1ns);
      if (dsp_clk_run)
        dsp_clk = ~dsp_clk;
      else
        dsp_clk = 1'b0;
    end
  end

  // apb_clk starts 3.333 ns late. Its rising edges still meet dsp_clk's
  // every 75.18 us (first at 21.753 us), and flops of both clocks then take
  // the values from before that time step, so a crossing lands one edge later.
  initial begin
    apb_clk = 1'b0;
    apb_period_ns = 20.0;
    #(3.333ns);
    forever begin
      #(apb_period_ns * 0.5 * 1ns);
      apb_clk = ~apb_clk;
    end
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 3000.0;
    #(limit_us * 1us);
    $display("CHECK FAIL watchdog: %s still running after %0.1f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // dsp reset tracking
  int unsigned cyc;
  int          rst_edges;
  int          live_edges;
  bit          dsp_released;
  bit          ready_last;
  int          ready_phase;
  int          ready_count;

  int          l_cmd;

  // segment state
  bit          seg_active;
  int unsigned seg_t0;
  int          seg_t;

  // command driver queue
  int          wq_release [MAX_EVENTS];
  logic [31:0] wq_data [MAX_EVENTS];
  int          wq_n;
  int          wq_head;
  int          car_cycle [64];
  bit          car_level [64];
  int          car_n;
  int          car_head;

  // observations of the segment
  int          acc_t [MAX_EVENTS];
  logic [31:0] acc_word [MAX_EVENTS];
  int          acc_n;
  int          fe_t [MAX_EVENTS];
  int          fe_n;
  int          hp_t [MAX_EVENTS];
  bit          hp_level [MAX_EVENTS];
  int          hp_n;
  int          rise_t [MAX_EVENTS];
  int          rise_n;
  int          fall_t [MAX_EVENTS];
  int          fall_n;
  longint      mag_threshold;
  longint      mag_last;
  bit          mag_armed;

  // expected outputs of the segment
  logic [71:0] stim_mem [STIM_DEPTH];
  logic [71:0] exp_mem [EXP_DEPTH];
  bit          have_reference;
  logic [31:0] exp_hash [1024];
  int          exp_blocks;
  logic [31:0] exp_sample [RAW_SAMPLES];
  int          exp_acc_t [MAX_EVENTS];
  logic [31:0] exp_acc_word [MAX_EVENTS];
  int          exp_acc_n;
  int          exp_fe_t [MAX_EVENTS];
  int          exp_fe_n;
  int          exp_hp_t [MAX_EVENTS];
  bit          exp_hp_level [MAX_EVENTS];
  int          exp_hp_n;
  logic [31:0] hash_value;
  logic [31:0] exp_dac_hash [1024];
  logic [31:0] dac_hash_value;
  int          exp_win_from;
  int          exp_win_to;
  int          win_matched;
  logic [13:0] exp_read_addr [16];
  logic [31:0] exp_read_data [16];
  int          exp_read_n;
  int          exp_tx_from;
  int          exp_tx_n;
  logic [31:0] exp_tx_word [1024];
  int          cap_arm_t;
  int          cap_delay;
  int          cap_adc_mode;
  int          pend_slot_t [64];
  int          pend_slot_n;
  int          samples_checked;
  int          checked_at_start;
  bit          phase_flat_only;
  real         phase_last_magnitude;
  int          samples_matched;
  int          hash_reports;

  // phase tracking
  bit          phase_check;
  real         phase_w [16];
  int          phase_nw;
  int          phase_current;
  int          phase_changes;
  int          phase_change_t [16];
  int          phase_change_to [16];
  real         phase_last_i;
  real         phase_last_q;
  bit          phase_have_last;
  real         phase_tolerance;

  // CW magnitude windows
  int          cw_from [8];
  int          cw_to [8];
  int          cw_n;
  real         cw_expected;
  real         cw_sum;
  real         cw_min;
  real         cw_max;
  int          cw_count;

  // shadow configuration from the bench's own writes
  logic [31:0] sh_ctrl;
  logic [31:0] sh_pie0;
  logic [31:0] sh_pie1;
  logic [31:0] sh_edge;
  logic [31:0] sh_ch_base;
  logic [31:0] sh_ch_step;
  logic [31:0] sh_hop;
  logic [31:0] sh_hop_list [64];
  logic [31:0] sh_edge_table [256];
  logic [31:0] sh_lut [3][256];
  int          pd_taps;

  // ADC stimulus
  int          adc_mode;
  real         tone_amp;
  real         tone_step;
  real         tone_phase;
  int unsigned adc_count;
  logic [27:0] adc_table [256];
  int          adc_table_n;
  real         pair_amp;
  real         pair_step [2];
  int unsigned pair_t0;

  // reset window: DAC and controller outputs must be idle from the third
  // edge after dsp_rst_n falls until registers leave reset
  always @(posedge dsp_clk) begin
    cyc++;
    if (!dsp_rst_n) begin
      rst_edges++;
      live_edges = 0;
    end else begin
      live_edges++;
    end
  end

  always @(negedge dsp_clk) begin
    if ((!dsp_rst_n && rst_edges >= 3) || (dsp_rst_n && dsp_released && live_edges <= 2)) begin
      if (dac_i !== 14'd0 || dac_q !== 14'd0)
        fail($sformatf("DAC port not zero in dsp reset: %h %h", dac_i, dac_q));
      if (ctl_cmd_ready !== 1'b0)
        fail("ctl_cmd_ready high in dsp reset");
      if (ctl_frame_end !== 1'b0)
        fail("ctl_frame_end high in dsp reset");
      if (ctl_hop_pending !== 1'b0)
        fail("ctl_hop_pending high in dsp reset");
    end
  end

  // output monitor
  always @(posedge dsp_clk) begin
    bit  live;
    live = dsp_rst_n && dsp_released && live_edges >= 3;
    if (live) begin
      if ($isunknown({ctl_cmd_ready, ctl_frame_end, ctl_hop_pending, dac_i, dac_q}))
        fail($sformatf("unknown output: ready %b frame_end %b hop %b dac %h %h",
                       ctl_cmd_ready, ctl_frame_end, ctl_hop_pending, dac_i, dac_q));
      if (ctl_cmd_ready === 1'b1) begin
        if (ready_last)
          fail("ctl_cmd_ready high for two cycles");
        if (ready_count == 0)
          ready_phase = cyc % 32;
        else if (cyc % 32 != ready_phase)
          fail($sformatf("ready slot at phase %0d, earlier slots at %0d", cyc % 32, ready_phase));
        ready_count++;
        if (ctl_hop_pending === 1'b1 && seg_active && pend_slot_n < 64) begin
          pend_slot_t[pend_slot_n] = int'(cyc - seg_t0);
          pend_slot_n++;
        end
      end
      ready_last = (ctl_cmd_ready === 1'b1);
    end else begin
      ready_last = 1'b0;
    end
    if (seg_active) begin
      seg_t = int'(cyc - seg_t0);
      if (seg_t >= 0)
        observe(seg_t);
    end
  end

  // per-cycle segment observation
  task automatic observe(int t);
    logic [31:0] word;
    longint      di;
    longint      dq;
    longint      mag;
    int          block;
    word = {1'b0, ctl_hop_pending, ctl_frame_end, ctl_cmd_ready, dac_i, dac_q};

    if (ctl_cmd_valid && ctl_cmd_ready === 1'b1) begin
      if (acc_n < MAX_EVENTS) begin
        acc_t[acc_n] = t;
        acc_word[acc_n] = ctl_cmd_data;
        acc_n++;
      end
      wq_head++;
    end
    if (ctl_frame_end === 1'b1 && fe_n < MAX_EVENTS) begin
      fe_t[fe_n] = t;
      fe_n++;
    end
    if (hp_n == 0 || (ctl_hop_pending === 1'b1) != hp_level[hp_n - 1]) begin
      if (!(hp_n == 0 && ctl_hop_pending !== 1'b1) && hp_n < MAX_EVENTS) begin
        hp_t[hp_n] = t;
        hp_level[hp_n] = (ctl_hop_pending === 1'b1);
        hp_n++;
      end
    end

    // magnitude crossings
    di = s14(dac_i);
    dq = s14(dac_q);
    mag = di * di + dq * dq;
    if (mag_armed) begin
      if (mag_last < mag_threshold && mag >= mag_threshold && rise_n < MAX_EVENTS) begin
        rise_t[rise_n] = t;
        rise_n++;
      end
      if (mag_last >= mag_threshold && mag < mag_threshold && fall_n < MAX_EVENTS) begin
        fall_t[fall_n] = t;
        fall_n++;
      end
    end
    mag_last = mag;

    // CW level windows
    for (int w = 0; w < cw_n; w++) begin
      if (t >= cw_from[w] && t <= cw_to[w]) begin
        real m;
        m = $sqrt(real'(mag));
        cw_sum += m;
        cw_count++;
        if (m < cw_min)
          cw_min = m;
        if (m > cw_max)
          cw_max = m;
      end
    end

    if (phase_check)
      track_phase(t, real'(di), real'(dq));
    if (dump_from >= 0 && t >= dump_from && t < dump_from + 64)
      note($sformatf("cycle %0d: dac %0d %0d ready %b", t, di, dq, ctl_cmd_ready));

    // reference comparison
    if (have_reference) begin
      block = t / BLOCK;
      if (t < RAW_SAMPLES && word !== exp_sample[t] && hash_reports < 8) begin
        hash_reports++;
        fail($sformatf("cycle %0d: hop/end/ready/dac_i/dac_q %b %b %b %0d %0d, expected %b %b %b %0d %0d",
                       t, word[30], word[29], word[28], s14(word[27:14]), s14(word[13:0]),
                       exp_sample[t][30], exp_sample[t][29], exp_sample[t][28],
                       s14(exp_sample[t][27:14]), s14(exp_sample[t][13:0])));
      end
      if (block < exp_blocks) begin
        if (t % BLOCK == 0) begin
          hash_value = 32'h811C9DC5;
          dac_hash_value = 32'h811C9DC5;
        end
        hash_value = (hash_value ^ word) * 32'h01000193;
        dac_hash_value = (dac_hash_value ^ {4'd0, word[27:0]}) * 32'h01000193;
        if (t % BLOCK == BLOCK - 1) begin
          samples_checked += BLOCK;
          // DAC samples of the transmit window in a block that matched
          if (dac_hash_value === exp_dac_hash[block])
            for (int c = t - BLOCK + 1; c <= t; c++)
              if (c >= exp_win_from && c <= exp_win_to)
                win_matched++;
          if (hash_value === exp_hash[block]) begin
            samples_matched += BLOCK;
          end else if (hash_reports < 8) begin
            hash_reports++;
            fail($sformatf("cycles %0d to %0d differ from the reference", t - BLOCK + 1, t));
          end
        end
      end
    end
  endtask

  // phase steps of the DAC stream: every step must be the increment of one
  // of the listed channels; a change of channel is recorded
  function automatic real wrap_angle(real angle);
    while (angle > PI)
      angle -= 2.0 * PI;
    while (angle <= -PI)
      angle += 2.0 * PI;
    return angle;
  endfunction

  task automatic track_phase(int t, real di, real dq);
    real step;
    real magnitude;
    int  match;
    magnitude = $sqrt(di * di + dq * dq);
    if (magnitude < 1000.0) begin
      phase_have_last = 1'b0;
      return;
    end
    if (phase_flat_only && phase_have_last &&
        (magnitude - phase_last_magnitude > 0.002 * magnitude || phase_last_magnitude - magnitude > 0.002 * magnitude))
      phase_have_last = 1'b0;
    phase_last_magnitude = magnitude;
    if (phase_have_last) begin
      step = wrap_angle($atan2(dq, di) - $atan2(phase_last_q, phase_last_i));
      match = -1;
      phase_tolerance = 0.002 + 2.0 / magnitude;
      for (int k = 0; k < phase_nw; k++)
        if (wrap_angle(step - phase_w[k]) < phase_tolerance && wrap_angle(step - phase_w[k]) > -phase_tolerance)
          match = k;
      if (match < 0) begin
        fail($sformatf("cycle %0d: phase step %f rad matches no channel increment", t, step));
      end else if (match != phase_current) begin
        if (phase_current >= 0 && phase_changes < 16) begin
          phase_change_t[phase_changes] = t;
          phase_change_to[phase_changes] = match;
          phase_changes++;
        end
        phase_current = match;
      end
    end
    phase_last_i = di;
    phase_last_q = dq;
    phase_have_last = 1'b1;
  endtask

  // command driver and carrier request, driven half a cycle before the edge
  always @(negedge dsp_clk) begin
    int tn;
    if (seg_active) begin
      tn = int'(cyc + 1 - seg_t0);
      while (car_head < car_n && car_cycle[car_head] <= tn) begin
        ctl_carrier_on = car_level[car_head];
        car_head++;
      end
      if (wq_head < wq_n && wq_release[wq_head] <= tn) begin
        ctl_cmd_valid = 1'b1;
        ctl_cmd_data = wq_data[wq_head];
      end else begin
        ctl_cmd_valid = 1'b0;
        ctl_cmd_data = 32'd0;
      end
    end
  end

  // ADC: idle, a complex tone, or a count that marks each cycle
  always @(negedge dsp_clk) begin
    adc_count++;
    case (adc_mode)
      1: begin
        // The phase follows the dsp_clk count, not the time the tone was
        // switched on, so that a run with cell delays sees the same samples
        // in every cycle although its APB crossings may end an edge later.
        tone_phase = tone_step * real'(cyc);
        tone_phase -= 2.0 * PI * $floor(tone_phase / (2.0 * PI) + 0.5);
        adc_i = 14'($rtoi(tone_amp * $cos(tone_phase) + (tone_amp * $cos(tone_phase) >= 0.0 ? 0.5 : -0.5)));
        adc_q = 14'($rtoi(tone_amp * $sin(tone_phase) + (tone_amp * $sin(tone_phase) >= 0.0 ? 0.5 : -0.5)));
      end
      2: begin
        adc_i = adc_count[13:0];
        adc_q = ~adc_count[13:0];
      end
      4: begin
        // the segment cycle, for captures
        int tn;
        tn = int'(cyc + 1 - seg_t0);
        if (seg_active && tn >= 0) begin
          adc_i = 14'(tn);
          adc_q = ~14'(tn);
        end else begin
          adc_i = 14'd0;
          adc_q = 14'd0;
        end
      end
      3: begin
        // the case's table, from cycle 0 of the segment
        int tn;
        tn = int'(cyc + 1 - seg_t0);
        if (seg_active && tn >= 0 && adc_table_n > 0) begin
          adc_i = adc_table[tn % adc_table_n][27:14];
          adc_q = adc_table[tn % adc_table_n][13:0];
        end else begin
          adc_i = 14'd0;
          adc_q = 14'd0;
        end
      end
      5: begin
        // two tones, the second at half the amplitude, with their phases
        // counted from pair_t0 (the fall that raised the carrier request)
        real value_i;
        real value_q;
        value_i = 0.0;
        value_q = 0.0;
        for (int k = 0; k < 2; k++) begin
          real phase;
          phase = pair_step[k] * real'(int'(cyc - pair_t0));
          phase -= 2.0 * PI * $floor(phase / (2.0 * PI) + 0.5);
          value_i += pair_amp / real'(k + 1) * $cos(phase);
          value_q += pair_amp / real'(k + 1) * $sin(phase);
        end
        adc_i = 14'($rtoi(value_i + (value_i >= 0.0 ? 0.5 : -0.5)));
        adc_q = 14'($rtoi(value_q + (value_q >= 0.0 ? 0.5 : -0.5)));
      end
      default: begin
        adc_i = 14'd0;
        adc_q = 14'd0;
      end
    endcase
  end

  // APB master
  bit apb_abort;

  task automatic apb_xfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int waits);
    bit aborted;
    logic [31:0] held_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'hDEADBEEF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    rdata = 32'd0;
    error = 1'b0;
    forever begin
      @(posedge apb_clk);
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      // PRDATA holds until a read completes
      if (waits == 0)
        held_prdata = apb_prdata;
      else if (apb_prdata !== held_prdata)
        fail($sformatf("APB %s at %h: PRDATA changed from %h to %h in wait state %0d", write ? "write" : "read", address, held_prdata, apb_prdata, waits));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s at %h: no PREADY in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = (apb_pslverr === 1'b1);
      if ($isunknown(apb_pslverr) || (!write && !error && $isunknown(apb_prdata)))
        fail($sformatf("APB %s at %h: unknown PSLVERR or PRDATA", write ? "write" : "read", address));
    end else begin
      error = 1'b1;
      waits = -1;
    end
    #(1ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_xfer(1'b1, address, data, rdata, error, waits);
    if (error)
      fail($sformatf("APB write %h to %h: PSLVERR", data, address));
    shadow_write(address, data);
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_xfer(1'b0, address, 32'd0, data, error, waits);
    if (error)
      fail($sformatf("APB read of %h: PSLVERR", address));
  endtask

  task automatic apb_check(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [13:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_xfer(write, address, data, rdata, error, waits);
    if (!error)
      fail($sformatf("%s: %s at %h completed without PSLVERR", what, write ? "write" : "read", address));
  endtask

  function automatic void shadow_write(logic [13:0] address, logic [31:0] data);
    logic [13:0] word;
    word = {address[13:2], 2'b00};
    case (word)
      A_CTRL:    sh_ctrl = data;
      A_PIE0:    sh_pie0 = data;
      A_PIE1:    sh_pie1 = data;
      A_EDGE:    sh_edge = data;
      A_CH_BASE: sh_ch_base = data;
      A_CH_STEP: sh_ch_step = data;
      A_HOP:     sh_hop = data;
      default: begin
        if (word >= A_HOP_LIST && word < A_HOP_LIST + 14'h100)
          sh_hop_list[(word - A_HOP_LIST) >> 2] = data;
        if (word >= A_EDGE_TABLE && word < A_EDGE_TABLE + 14'h400)
          sh_edge_table[(word - A_EDGE_TABLE) >> 2] = data;
        if (word >= A_LUT && word < A_LUT + 14'hC00)
          sh_lut[(word - A_LUT) >> 10][((word - A_LUT) >> 2) & 8'hFF] = data;
      end
    endcase
  endfunction

  function automatic void shadow_reset();
    sh_ctrl = 32'd0;
    sh_pie0 = 32'h340D341A;
    sh_pie1 = 32'h009C004E;
    sh_edge = 32'h00000004;
    sh_ch_base = 32'd0;
    sh_ch_step = 32'd0;
    sh_hop = 32'd0;
    for (int n = 0; n < 64; n++)
      sh_hop_list[n] = 32'd0;
  endfunction

  // reset control
  task automatic dsp_reset_assert();
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    fall_time = $realtime;
    rst_edges = 0;
    ready_count = 0;
  endtask

  task automatic dsp_reset_release();
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    cyc = 0;
    live_edges = 0;
    dsp_released = 1'b1;
    shadow_reset();
  endtask

  // hold for the minimum: 16 dsp_clk and 4 apb_clk rising edges
  task automatic dsp_reset_pulse();
    dsp_reset_assert();
    dsp_reset_hold();
    dsp_reset_release();
  endtask

  task automatic dsp_reset_hold();
    int apb_edges;
    apb_edges = 0;
    fork
      begin
        while (rst_edges < 16 || apb_edges < 4)
          @(negedge dsp_clk);
      end
      begin
        while (rst_edges < 16 || apb_edges < 4) begin
          @(posedge apb_clk);
          apb_edges++;
        end
      end
    join
  endtask

  // hold for the minimum: 8 apb_clk and 16 dsp_clk rising edges
  task automatic apb_reset_pulse();
    int apb_edges;
    int dsp_edges;
    @(posedge apb_clk);
    #(1ns);
    apb_rst_n = 1'b0;
    apb_edges = 0;
    dsp_edges = 0;
    fork
      begin
        while (apb_edges < 8 || dsp_edges < 16) begin
          @(posedge apb_clk);
          apb_edges++;
        end
      end
      begin
        while (apb_edges < 8 || dsp_edges < 16) begin
          @(posedge dsp_clk);
          dsp_edges++;
        end
      end
    join
    @(posedge apb_clk);
    #(1ns);
    apb_rst_n = 1'b1;
  endtask

  // the APB slave refuses accesses until it has seen the dsp reset end
  task automatic wait_apb_ready(string what);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    for (int k = 0; k < 40; k++) begin
      apb_xfer(1'b0, A_ID, 32'd0, rdata, error, waits);
      if (!error) begin
        if (rdata !== id_value)
          fail($sformatf("%s: ID reads %h", what, rdata));
        return;
      end
    end
    fail($sformatf("%s: APB accesses still refused 40 transfers after the dsp reset", what));
  endtask

  task automatic wait_dsp(int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic power_on();
    dsp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rst_edges = 0;
    live_edges = 0;
    dsp_released = 1'b0;
    ctl_cmd_valid = 1'b0;
    ctl_cmd_data = 32'd0;
    ctl_carrier_on = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 14'd0;
    apb_pwdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    adc_mode = 0;
    seg_active = 1'b0;
    repeat (24) @(posedge dsp_clk);
    dsp_reset_release();
    repeat (4) @(posedge apb_clk);
    #(1ns);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  function automatic int state_of(logic [31:0] status);
    return int'(status[2:0]);
  endfunction

  task automatic wait_state(int state, int limit_cycles, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      apb_read(A_STATUS, status);
      if (state_of(status) == state)
        break;
      polls++;
      if (polls > limit_cycles / 8) begin
        fail($sformatf("%s: STATE stays %0d, expected %0d", what, state_of(status), state));
        break;
      end
      wait_dsp(8);
    end
  endtask

  // PIE durations
  function automatic int field(logic [31:0] value, int low, int width);
    return int'((value >> low) & ((32'd1 << width) - 1));
  endfunction

  function automatic int word_samples(logic [31:0] word);
    int kind;
    int count;
    int total;
    kind = int'(word[31:30]);
    if (kind == 1)
      return field(sh_pie0, 24, 8) + field(sh_pie0, 0, 8) + field(sh_pie1, 0, 9) + field(sh_pie1, 16, 10);
    if (kind == 2)
      return field(sh_pie0, 24, 8) + field(sh_pie0, 0, 8) + field(sh_pie1, 0, 9);
    count = int'(word[28:24]);
    if (count >= 23)
      count = 23;
    total = 0;
    for (int b = count; b >= 0; b--)
      total += word[b] ? field(sh_pie0, 8, 8) : field(sh_pie0, 0, 8);
    return total;
  endfunction

  // symbol edges of a word, in samples from its first sample
  int sym_rise [64];
  int sym_fall [64];
  int sym_n;

  function automatic void word_edges(logic [31:0] word);
    int kind;
    int count;
    int tari;
    int pw;
    int at;
    int length;
    kind = int'(word[31:30]);
    tari = field(sh_pie0, 0, 8);
    pw = field(sh_pie0, 16, 8);
    sym_n = 0;
    at = 0;
    if (kind == 1 || kind == 2) begin
      sym_rise[0] = -1;
      sym_fall[0] = 0;
      sym_n = 1;
      at = field(sh_pie0, 24, 8);
      for (int s = 0; s < (kind == 1 ? 3 : 2); s++) begin
        length = s == 0 ? tari : (s == 1 ? field(sh_pie1, 0, 9) : field(sh_pie1, 16, 10));
        sym_rise[sym_n] = at;
        sym_fall[sym_n] = at + length - pw;
        sym_n++;
        at += length;
      end
    end else begin
      count = int'(word[28:24]);
      if (count >= 23)
        count = 23;
      for (int b = count; b >= 0; b--) begin
        length = word[b] ? field(sh_pie0, 8, 8) : tari;
        sym_rise[sym_n] = at;
        sym_fall[sym_n] = at + length - pw;
        sym_n++;
        at += length;
      end
    end
  endfunction

  // segment analysis without the model: ready slots, word spacing, frame
  // ends, and the DAC edges of every symbol against L_CMD
  int exp_rise [MAX_EVENTS];
  int exp_rise_n;
  int frame_from [64];
  int frame_due [64];
  int frame_n;
  int exp_fall [MAX_EVENTS];
  int exp_fall_n;

  function automatic int nearest(ref int times [MAX_EVENTS], input int n, input int target);
    int best;
    best = -1;
    for (int k = 0; k < n; k++)
      if (best < 0 || (times[k] - target < 0 ? target - times[k] : times[k] - target) <
                      (times[best] - target < 0 ? target - times[best] : times[best] - target))
        best = k;
    return best;
  endfunction

  // the documented L_CMD; a word taken in cycle c has the centre of its
  // first sample at the DAC port in cycle c + L_CMD
  task automatic set_latency();
    l_cmd = L_CMD_DOC;
  endtask

  // the frame whose last symbol ends at end_t (encoder sample after it)
  // closes with its final rising edge; ctl_frame_end comes at the centre of
  // that edge's first sample at the DAC port
  int cf_fe_index;

  task automatic close_frame(int end_t, int k, string why);
    exp_rise[exp_rise_n] = end_t + l_cmd;
    exp_rise_n++;
    if (frame_n < 64) begin
      frame_due[frame_n] = end_t + l_cmd;
      frame_n++;
    end
    if (cf_fe_index >= fe_n) begin
      fail($sformatf("no ctl_frame_end for the frame ending %s word %0d", why, k));
    end else begin
      if (fe_t[cf_fe_index] != end_t + l_cmd)
        fail($sformatf("ctl_frame_end at cycle %0d, expected %0d (centre of the final rising edge's first sample)",
                       fe_t[cf_fe_index], end_t + l_cmd));
      cf_fe_index++;
    end
  endtask

  int underruns_due;

  task automatic check_frames(bit check_edges);
    int first_obs;
    int offset_rise;
    int offset_fall;
    int found;
    int lo;
    int hi;
    int edge_len;
    bit in_frame;
    int last_word_end;
    int slot;
    edge_len = field(sh_edge, 0, 7);
    set_latency();
    exp_rise_n = 0;
    exp_fall_n = 0;
    cf_fe_index = 0;
    in_frame = 1'b0;
    last_word_end = 0;
    frame_n = 0;
    underruns_due = 0;
    for (int k = 0; k < acc_n; k++) begin
      first_obs = acc_t[k] + l_cmd;
      if (in_frame) begin
        slot = acc_t[k - 1] + 32 * word_samples(acc_word[k - 1]);
        if (acc_t[k] != slot && wq_release[k] > slot) begin
          // late word: the frame ends after word k - 1, this one starts the next
          close_frame(slot, k - 1, "late after");
          underruns_due++;
          in_frame = 1'b0;
        end else if (acc_t[k] != slot) begin
          fail($sformatf("word %0d (%h) taken at cycle %0d, %0d cycles after word %0d; expected %0d",
                         k, acc_word[k], acc_t[k], acc_t[k] - acc_t[k - 1], k - 1,
                         32 * word_samples(acc_word[k - 1])));
        end
      end
      if (!in_frame && k > 0 && acc_t[k] < last_word_end)
        fail($sformatf("word %0d taken at cycle %0d, inside the previous frame", k, acc_t[k]));
      word_edges(acc_word[k]);
      for (int s = 0; s < sym_n; s++) begin
        if (sym_rise[s] >= 0 && (s > 0 || in_frame) && exp_rise_n < MAX_EVENTS) begin
          exp_rise[exp_rise_n] = first_obs + 32 * sym_rise[s];
          exp_rise_n++;
        end
        if (exp_fall_n < MAX_EVENTS) begin
          exp_fall[exp_fall_n] = first_obs + 32 * sym_fall[s];
          exp_fall_n++;
        end
      end
      if (!in_frame && frame_n < 64)
        frame_from[frame_n] = first_obs;
      in_frame = 1'b1;
      last_word_end = acc_t[k] + 32 * word_samples(acc_word[k]);
      if (acc_word[k][29]) begin
        close_frame(last_word_end, k, "with");
        in_frame = 1'b0;
      end
    end
    // a frame left open by its last taken word ends as for a late word
    if (in_frame && seg_t > last_word_end + l_cmd) begin
      close_frame(last_word_end, acc_n - 1, "late after");
      underruns_due++;
    end
    // ready slots while a hop is pending: only those of a frame in progress
    for (int p = 0; p < pend_slot_n; p++) begin
      found = 0;
      for (int k = 0; k < acc_n; k++)
        if (!acc_word[k][29] && pend_slot_t[p] == acc_t[k] + 32 * word_samples(acc_word[k]))
          found = 1;
      if (!found)
        fail($sformatf("ready slot at cycle %0d with ctl_hop_pending high and no frame in progress",
                       pend_slot_t[p]));
    end
    if (cf_fe_index != fe_n)
      fail($sformatf("%0d ctl_frame_end pulses for %0d frames", fe_n, cf_fe_index));
    if (!check_edges || exp_rise_n == 0)
      return;

    // offsets of the threshold crossings from the first sample of an edge
    found = nearest(rise_t, rise_n, exp_rise[0]);
    offset_rise = found < 0 ? 0 : rise_t[found] - exp_rise[0];
    found = nearest(fall_t, fall_n, exp_fall[0]);
    offset_fall = found < 0 ? 0 : fall_t[found] - exp_fall[0];
    if (offset_rise < 0 || offset_rise > 32 * (edge_len + 2))
      fail($sformatf("rising edges cross mid level %0d cycles after their first sample; L_CMD %0d is off",
                     offset_rise, l_cmd));
    if (offset_fall < 0 || offset_fall > 32 * (edge_len + 2))
      fail($sformatf("falling edges cross mid level %0d cycles after their first sample; L_CMD %0d is off",
                     offset_fall, l_cmd));
    for (int k = 0; k < exp_rise_n; k++) begin
      found = nearest(rise_t, rise_n, exp_rise[k] + offset_rise);
      if (found < 0 || rise_t[found] != exp_rise[k] + offset_rise)
        fail($sformatf("rising edge due at cycle %0d reaches the DAC at %0d",
                       exp_rise[k] + offset_rise, found < 0 ? -1 : rise_t[found]));
    end
    for (int k = 0; k < exp_fall_n; k++) begin
      found = nearest(fall_t, fall_n, exp_fall[k] + offset_fall);
      if (found < 0 || fall_t[found] != exp_fall[k] + offset_fall)
        fail($sformatf("falling edge due at cycle %0d reaches the DAC at %0d",
                       exp_fall[k] + offset_fall, found < 0 ? -1 : fall_t[found]));
    end
    lo = exp_fall[0] + offset_fall - 16;
    hi = exp_rise[exp_rise_n - 1] + offset_rise + 16;
    found = 0;
    for (int k = 0; k < rise_n; k++)
      if (rise_t[k] >= lo && rise_t[k] <= hi)
        found++;
    if (found != exp_rise_n)
      fail($sformatf("%0d rising edges at the DAC during the frames, %0d symbols expected", found, exp_rise_n));
    found = 0;
    for (int k = 0; k < fall_n; k++)
      if (fall_t[k] >= lo && fall_t[k] <= hi)
        found++;
    if (found != exp_fall_n)
      fail($sformatf("%0d falling edges at the DAC during the frames, %0d expected", found, exp_fall_n));
    if ($test$plusargs("debug")) begin
      for (int k = 0; k < rise_n && k < 40; k++)
        note($sformatf("rise %0d at %0d", k, rise_t[k]));
      for (int k = 0; k < exp_rise_n && k < 40; k++)
        note($sformatf("expected rise %0d at %0d", k, exp_rise[k]));
    end
    note($sformatf("%0d words, %0d frames; mid-level crossings %0d (rising) and %0d (falling) cycles after L_CMD",
                   acc_n, fe_n, offset_rise, offset_fall));
  endtask

  // reference vectors
  // A patched copy of the project keeps its own vectors, which +cases names.
  task automatic load_case(string name);
    string path;
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    path = {folder, "/", name, "_stim.hex"};
    for (int n = 0; n < STIM_DEPTH; n++)
      stim_mem[n] = 72'd0;
    for (int n = 0; n < EXP_DEPTH; n++)
      exp_mem[n] = 72'd0;
    $readmemh(path, stim_mem);
    path = {folder, "/", name, "_exp.hex"};
    $readmemh(path, exp_mem);
  endtask

  int exp_ptr;

  task automatic load_expected_segment(int number);
    logic [7:0]  op;
    logic [31:0] at;
    logic [31:0] data;
    have_reference = 1'b0;
    exp_blocks = 0;
    exp_acc_n = 0;
    exp_fe_n = 0;
    exp_hp_n = 0;
    exp_read_n = 0;
    exp_tx_n = 0;
    exp_win_from = 0;
    exp_win_to = -1;
    for (int n = 0; n < RAW_SAMPLES; n++)
      exp_sample[n] = 32'hx;
    while (exp_ptr < EXP_DEPTH) begin
      op = exp_mem[exp_ptr][71:64];
      at = exp_mem[exp_ptr][63:32];
      data = exp_mem[exp_ptr][31:0];
      if (op == EXP_NO_REFERENCE) begin
        fail("no reference vectors in tests/cases: the reference model did not run");
        return;
      end
      if (op == EXP_END)
        return;
      exp_ptr++;
      case (op)
        EXP_SEGMENT: begin
          if (data != number)
            fail($sformatf("reference segment %0d where %0d was expected", data, number));
          have_reference = 1'b1;
        end
        EXP_ACCEPT: begin
          exp_acc_t[exp_acc_n] = int'(at);
          exp_acc_word[exp_acc_n] = data;
          exp_acc_n++;
        end
        EXP_FRAME_END: begin
          exp_fe_t[exp_fe_n] = int'(at);
          exp_fe_n++;
        end
        EXP_HOP_PENDING: begin
          exp_hp_t[exp_hp_n] = int'(at);
          exp_hp_level[exp_hp_n] = data[0];
          exp_hp_n++;
        end
        EXP_HASH: begin
          if (at < 1024)
            exp_hash[at] = data;
        end
        EXP_SAMPLE: begin
          if (at < RAW_SAMPLES)
            exp_sample[at] = data;
        end
        EXP_DAC_HASH: begin
          if (at < 1024)
            exp_dac_hash[at] = data;
        end
        EXP_WINDOW: begin
          exp_win_from = int'(at);
          exp_win_to = int'(data);
        end
        EXP_READ: begin
          if (exp_read_n < 16) begin
            exp_read_addr[exp_read_n] = at[13:0];
            exp_read_data[exp_read_n] = data;
            exp_read_n++;
          end
        end
        EXP_TX: begin
          if (exp_tx_n == 0)
            exp_tx_from = int'(at);
          if (exp_tx_n < 1024 && int'(at) == exp_tx_from + exp_tx_n) begin
            exp_tx_word[exp_tx_n] = data;
            exp_tx_n++;
          end
        end
        EXP_BLOCKS: begin
          exp_blocks = int'(data);
          return;
        end
        default: begin
          fail($sformatf("unknown reference entry %h", exp_mem[exp_ptr - 1]));
          return;
        end
      endcase
    end
  endtask

  task automatic compare_events();
    if (!have_reference)
      return;
    if (acc_n != exp_acc_n)
      fail($sformatf("%0d words taken, reference %0d", acc_n, exp_acc_n));
    for (int k = 0; k < acc_n && k < exp_acc_n; k++)
      if (acc_t[k] != exp_acc_t[k] || acc_word[k] != exp_acc_word[k])
        fail($sformatf("word %0d (%h) taken at cycle %0d, reference %h at %0d",
                       k, acc_word[k], acc_t[k], exp_acc_word[k], exp_acc_t[k]));
    if (fe_n != exp_fe_n)
      fail($sformatf("%0d ctl_frame_end pulses, reference %0d", fe_n, exp_fe_n));
    for (int k = 0; k < fe_n && k < exp_fe_n; k++)
      if (fe_t[k] != exp_fe_t[k])
        fail($sformatf("ctl_frame_end %0d at cycle %0d, reference %0d", k, fe_t[k], exp_fe_t[k]));
    if (hp_n != exp_hp_n)
      fail($sformatf("%0d ctl_hop_pending changes, reference %0d", hp_n, exp_hp_n));
    for (int k = 0; k < hp_n && k < exp_hp_n; k++)
      if (hp_t[k] != exp_hp_t[k] || hp_level[k] != exp_hp_level[k])
        fail($sformatf("ctl_hop_pending to %0d at cycle %0d, reference %0d at %0d",
                       hp_level[k], hp_t[k], exp_hp_level[k], exp_hp_t[k]));
    if (samples_checked - checked_at_start != exp_blocks * BLOCK)
      fail($sformatf("%0d samples compared with the reference, %0d expected",
                     samples_checked - checked_at_start, exp_blocks * BLOCK));
  endtask

  function automatic void clear_segment();
    wq_n = 0;
    wq_head = 0;
    car_n = 0;
    car_head = 0;
    acc_n = 0;
    fe_n = 0;
    hp_n = 0;
    rise_n = 0;
    fall_n = 0;
    mag_armed = 1'b0;
    mag_last = 0;
    cw_n = 0;
    cw_sum = 0.0;
    cw_count = 0;
    cw_min = 1.0e9;
    cw_max = 0.0;
    hash_reports = 0;
    phase_changes = 0;
    phase_current = -1;
    phase_have_last = 1'b0;
    pend_slot_n = 0;
    checked_at_start = samples_checked;
  endfunction

  // one stimulus file: configuration, then each segment from its t = 0
  int seg_number;
  int seg_end;
  int first_release;

  // steady span of a run for the power estimate
  realtime first_t0_time;
  bit      first_t0_seen;
  realtime listen_on_time;
  int      listen_count;

  task automatic power_window(input realtime from_time, input realtime to_time);
    $display("FIGURE power_from_ns %0.1f", from_time / 1ns);
    $display("FIGURE power_to_ns %0.1f", to_time / 1ns);
  endtask

  task automatic start_segment();
    @(negedge dsp_clk);
    while ((cyc + 2) % ALIGN != 0)
      @(negedge dsp_clk);
    seg_t0 = cyc + 2;
    seg_t = -2;
    seg_active = 1'b1;
    if (!first_t0_seen) begin
      first_t0_time = $realtime + 1.5 * dsp_period_ns * 1ns;
      first_t0_seen = 1'b1;
    end
  endtask

  // words, carrier changes and a capture of one segment
  task automatic read_events(inout int n);
    first_release = -1;
    cap_arm_t = -1;
    while (stim_mem[n][71:64] == OP_WORD || stim_mem[n][71:64] == OP_CARRIER ||
           stim_mem[n][71:64] == OP_CAPTURE) begin
      if (stim_mem[n][71:64] == OP_WORD) begin
        wq_release[wq_n] = int'(stim_mem[n][63:32]);
        wq_data[wq_n] = stim_mem[n][31:0];
        if (first_release < 0)
          first_release = wq_release[wq_n];
        wq_n++;
      end else if (stim_mem[n][71:64] == OP_CAPTURE) begin
        cap_arm_t = int'(stim_mem[n][63:32]);
        cap_delay = int'(stim_mem[n][4:0]);
      end else begin
        car_cycle[car_n] = int'(stim_mem[n][63:32]);
        car_level[car_n] = stim_mem[n][0];
        car_n++;
      end
      n++;
    end
  endtask

  task automatic run_stimulus(input int from, output int next, input bit check_edges);
    logic [7:0]  op;
    logic [31:0] at;
    logic [31:0] data;
    int          n;
    n = from;
    forever begin
      op = stim_mem[n][71:64];
      at = stim_mem[n][63:32];
      data = stim_mem[n][31:0];
      n++;
      case (op)
        OP_APB_WRITE:
          apb_write(at[13:0], data);
        OP_ADC: begin
          adc_table[at[7:0]] = data[27:0];
          adc_table_n = int'(at[7:0]) + 1;
          adc_mode = 3;
        end
        OP_SEGMENT: begin
          clear_segment();
          seg_number = int'(data);
          read_events(n);
          load_expected_segment(seg_number);
          segment_setup();
          start_segment();
        end
        OP_SEGMENT_END: begin
          seg_end = int'(at);
          if (have_reference && exp_blocks * BLOCK > seg_end)
            seg_end = exp_blocks * BLOCK;
          segment_watch();
          capture_watch();
          while (seg_active && seg_t < seg_end - 1)
            @(negedge dsp_clk);
          seg_active = 1'b0;
          ctl_cmd_valid = 1'b0;
          ctl_carrier_on = 1'b0;
          segment_done(check_edges);
          wait_state(ST_OFF, 4000, "after the segment");
          check_reads();
          check_capture_exact();
        end
        default: begin
          next = n;
          return;
        end
      endcase
    end
  endtask

  // per-run hooks, set before the run starts
  bit hook_phase;
  bit hook_cw;

  task automatic segment_setup();
    int index;
    int taps;
    real w;
    real gr;
    real gi;
    real level;
    if (hook_phase) begin
      phase_check = 1'b1;
      phase_nw = 0;
      if (sh_ctrl[2]) begin
        for (int k = 0; k <= int'(sh_hop[5:0]) && k < 16; k++) begin
          w = 2.0 * PI * real'(int'(sh_ch_base + sh_hop_list[k][5:0] * sh_ch_step)) / 4294967296.0;
          phase_w[phase_nw] = w;
          phase_nw++;
        end
      end else begin
        phase_w[0] = 2.0 * PI * real'(int'(sh_ch_base)) / 4294967296.0;
        phase_nw = 1;
      end
    end else begin
      phase_check = 1'b0;
    end
    if (hook_cw) begin
      // CW level from the ramp words and the folded gain G at its LUT index
      level = real'(int'(sh_edge_table[(field(sh_edge, 8, 8) + 64 + field(sh_edge, 0, 7) - 1) % 256][15:0]));
      index = int'(level) >> 7;
      if (index > 255)
        index = 255;
      w = 2.0 * PI * real'(int'(sh_ch_base)) / 4294967296.0;
      gr = 0.0;
      gi = 0.0;
      for (int k = 0; k < pd_taps; k++) begin
        real ar;
        real ai;
        ar = real'(s16(sh_lut[k][index][31:16])) / 16384.0;
        ai = real'(s16(sh_lut[k][index][15:0])) / 16384.0;
        gr += ar * $cos(k * w) + ai * $sin(k * w);
        gi += ai * $cos(k * w) - ar * $sin(k * w);
      end
      cw_expected = $sqrt(gr * gr + gi * gi) * level / 4.0;
    end
  endtask

  // CW level windows and the crossing threshold, once CW has settled
  task automatic segment_watch();
    if (first_release < 0)
      return;
    fork
      begin
        while (seg_active && seg_t < (first_release > 0 ? first_release - 8 : 2500))
          @(negedge dsp_clk);
        mag_threshold = longint'(real'(mag_last) * 0.3);
        mag_armed = 1'b1;
        if (mag_threshold < 1000)
          fail($sformatf("DAC magnitude squared %0d in CW before the first word", mag_last));
      end
    join_none
  endtask

  // capture armed at a fixed cycle of the segment, with the segment cycle
  // on the ADC pins
  task automatic capture_watch();
    if (cap_arm_t < 0)
      return;
    cap_adc_mode = adc_mode;
    adc_mode = 4;
    fork
      begin
        apb_write(A_EVENTS, 32'h10);
        while (seg_active && seg_t < cap_arm_t)
          @(negedge dsp_clk);
        apb_write(A_CAPTURE, 32'h100 | 32'(cap_delay));
      end
    join_none
  endtask

  // the buffer against x(n) of the reference: the ADC word of entry e gives
  // its cycle t (the pins of cycle t - 1, registered at the edge that begins
  // t), and the transmit word must be x(n) of cycle t - DELAY, bit for bit
  task automatic check_capture_exact();
    logic [31:0] tx;
    logic [31:0] adc;
    logic [31:0] data;
    int          t0;
    int          t;
    int          k;
    int          bad_adc;
    int          bad_tx;
    if (cap_arm_t < 0)
      return;
    adc_mode = cap_adc_mode;
    if (exp_tx_n == 0) begin
      fail("capture in the segment, but no reference transmit samples");
      return;
    end
    apb_read(A_STATUS, data);
    if (data[5:4] !== 2'b10)
      fail($sformatf("STATUS %h after a capture in CW: CAP_DONE should be set and CAP_BUSY clear", data));
    apb_read(A_EVENTS, data);
    if (!data[EV_CAP_DONE])
      fail("EVENTS.CAP_DONE not set after a capture in CW");
    bad_adc = 0;
    bad_tx = 0;
    t0 = 0;
    for (int e = 0; e < 256; e++) begin
      apb_read(A_CAPTURE_BUF + 14'(8 * e), tx);
      apb_read(A_CAPTURE_BUF + 14'(8 * e + 4), adc);
      if (adc[31:16] !== {{2{adc[29]}}, adc[29:16]} || adc[15:0] !== {{2{adc[13]}}, adc[13:0]} ||
          adc[13:0] !== ~adc[29:16])
        bad_adc++;
      t = int'(adc[29:16]) + 1;
      if (e == 0) begin
        t0 = t;
        // word 0 in the cycle a + 1 + DELAY after the ARM cycle a, which
        // follows the write started at cap_arm_t by a handshake
        if (t0 - 1 - cap_delay < cap_arm_t || t0 - 1 - cap_delay > cap_arm_t + 48)
          fail($sformatf("capture word 0 in cycle %0d for an ARM written from cycle %0d with DELAY %0d",
                         t0, cap_arm_t, cap_delay));
      end else if (t != t0 + e) begin
        bad_adc++;
      end
      k = t0 + e - cap_delay - exp_tx_from;
      if (k < 0 || k >= exp_tx_n) begin
        bad_tx++;
      end else if (tx !== exp_tx_word[k]) begin
        if (bad_tx < 4)
          fail($sformatf("capture word %0d: transmit %h, reference x(n) of cycle %0d is %h",
                         e, tx, t0 + e - cap_delay, exp_tx_word[k]));
        bad_tx++;
      end
    end
    if (bad_adc != 0)
      fail($sformatf("capture with DELAY %0d: %0d ADC words out of sequence or not sign-extended", cap_delay, bad_adc));
    if (bad_tx != 0)
      fail($sformatf("capture with DELAY %0d: %0d of 256 transmit words differ from x(n) of the reference",
                     cap_delay, bad_tx));
    else
      note($sformatf("capture with DELAY %0d from cycle %0d: 256 transmit words equal x(n) of the reference",
                     cap_delay, t0));
    cap_arm_t = -1;
  endtask

  task automatic segment_done(bit check_edges);
    check_frames(check_edges);
    compare_events();
  endtask

  // ---------------------------------------------------------------------
  // runs

  // registers against the reference once the carrier is off; EVENTS is
  // then cleared bit by bit (W1C)
  task automatic check_reads();
    logic [31:0] data;
    logic [31:0] left;
    for (int k = 0; k < exp_read_n; k++) begin
      apb_read(exp_read_addr[k], data);
      if (data !== exp_read_data[k])
        fail($sformatf("%s reads %h after the segment, reference %h",
                       exp_read_addr[k] == A_STATUS ? "STATUS" : exp_read_addr[k] == A_EVENTS ? "EVENTS" :
                       exp_read_addr[k] == A_ENERGY ? "ENERGY" : exp_read_addr[k] == A_FCW ? "FCW" : "register",
                       data, exp_read_data[k]));
      if (exp_read_addr[k] == A_EVENTS) begin
        if (data[EV_UNDERRUN] !== (underruns_due > 0))
          fail($sformatf("EVENTS.UNDERRUN %b after %0d late words", data[EV_UNDERRUN], underruns_due));
        left = data;
        for (int b = 0; b < 5; b++) begin
          if (left[b]) begin
            apb_write(A_EVENTS, 32'd1 << b);
            left[b] = 1'b0;
            apb_check(A_EVENTS, left, "EVENTS after clearing one bit");
          end
        end
      end
    end
  endtask

  // workload and dsb25: frames with every check, and the throughput figure
  task automatic run_transmit(string name, bit check_edges);
    int next;
    hook_phase = check_edges;
    hook_cw = 1'b0;
    load_case(name);
    exp_ptr = 0;
    samples_checked = 0;
    samples_matched = 0;
    win_matched = 0;
    run_stimulus(0, next, check_edges);
    // DAC samples equal to the reference stream, per cycle of the window in
    // which the reference has the carrier at the DAC port
    if (name == "workload") begin
      // frames back to back at the DAC port, first segment
      power_window(first_t0_time + 5000.0 * dsp_period_ns * 1ns,
                   first_t0_time + 23000.0 * dsp_period_ns * 1ns);
      if (have_reference && exp_win_to > exp_win_from) begin
        note($sformatf("transmit window cycles %0d to %0d, %0d samples as the reference",
                       exp_win_from, exp_win_to, win_matched));
        $display("FIGURE dac_samples_per_cycle %0.4f",
                 real'(win_matched) / real'(exp_win_to - exp_win_from + 1));
      end else begin
        $display("FIGURE dac_samples_per_cycle 0.0");
      end
    end
  endtask

  // cw: CW from reset, the fold, a frame and back, then the stale-gain case
  task automatic run_cw();
    int next;
    hook_phase = 1'b1;
    hook_cw = 1'b1;
    phase_flat_only = 1'b1;
    load_case("cw");
    exp_ptr = 0;
    samples_checked = 0;
    samples_matched = 0;
    run_cw_segment(0, next, 2000, 4990, 15000, 17990);
    // the fold after the frame, first segment
    power_window(first_t0_time + 15000.0 * dsp_period_ns * 1ns,
                 first_t0_time + 17900.0 * dsp_period_ns * 1ns);
    run_cw_segment(next, next, 2000, 4990, -1, -1);
    // mixer ties at a new level and increment, and a DELAY 31 capture
    run_cw_segment(next, next, 2000, 5900, -1, -1);
  endtask

  task automatic run_cw_segment(input int from, output int next, input int a0, input int a1,
                                input int b0, input int b1);
    logic [7:0]  op;
    int          n;
    n = from;
    while (stim_mem[n][71:64] == OP_APB_WRITE) begin
      apb_write(stim_mem[n][45:32], stim_mem[n][31:0]);
      n++;
    end
    // the segment entry and its end are handled by run_stimulus
    run_stimulus_segment(n, next, a0, a1, b0, b1);
  endtask

  task automatic run_stimulus_segment(input int from, output int next, input int a0, input int a1,
                                      input int b0, input int b1);
    int n;
    n = from;
    if (stim_mem[n][71:64] != OP_SEGMENT) begin
      fail("stimulus file out of order");
      next = n;
      return;
    end
    clear_segment();
    seg_number = int'(stim_mem[n][31:0]);
    n++;
    read_events(n);
    cw_from[0] = a0;
    cw_to[0] = a1;
    cw_n = 1;
    if (b0 >= 0) begin
      cw_from[1] = b0;
      cw_to[1] = b1;
      cw_n = 2;
    end
    load_expected_segment(seg_number);
    segment_setup();
    start_segment();
    segment_watch();
    capture_watch();
    seg_end = int'(stim_mem[n][63:32]);
    if (have_reference && exp_blocks * BLOCK > seg_end)
      seg_end = exp_blocks * BLOCK;
    n++;
    while (seg_active && seg_t < seg_end - 1)
      @(negedge dsp_clk);
    seg_active = 1'b0;
    ctl_cmd_valid = 1'b0;
    ctl_carrier_on = 1'b0;
    segment_done(1'b0);
    if (cw_count == 0) begin
      fail("no CW samples seen");
    end else if (cw_max - cw_min > 2.5 || cw_sum / cw_count > cw_expected * 1.01 ||
                 cw_sum / cw_count < cw_expected * 0.99) begin
      fail($sformatf("segment %0d: CW magnitude %0.2f (%0.2f to %0.2f), expected %0.2f from the LUT words",
                     seg_number, cw_sum / cw_count, cw_min, cw_max, cw_expected));
    end else begin
      note($sformatf("segment %0d: CW magnitude %0.2f, expected %0.2f", seg_number, cw_sum / cw_count, cw_expected));
    end
    wait_state(ST_OFF, 4000, "after the segment");
    check_capture_exact();
    next = n;
  endtask

  // hop: dwell, hop pending, waiting for the frame end, phase continuity
  task automatic run_hop();
    int          next;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] fcw_now;
    int          channel;
    int          entry;
    hook_phase = 1'b1;
    hook_cw = 1'b0;
    load_case("hop");
    exp_ptr = 0;
    samples_checked = 0;
    samples_matched = 0;
    run_stimulus(0, next, 1'b1);
    if (phase_changes < 2)
      fail($sformatf("%0d retunes seen at the DAC, at least 2 expected", phase_changes));
    for (int k = 0; k < phase_changes; k++) begin
      entry = phase_change_to[k];
      note($sformatf("retune to list entry %0d at cycle %0d", entry, phase_change_t[k]));
      // a retune reaches the DAC only outside a frame: not between the
      // centre of its first sample and its ctl_frame_end
      for (int f = 0; f < frame_n; f++)
        if (phase_change_t[k] >= frame_from[f] && phase_change_t[k] <= frame_due[f])
          fail($sformatf("retune reaches the DAC at cycle %0d, inside the frame from %0d to its end at %0d",
                         phase_change_t[k], frame_from[f], frame_due[f]));
      if (k > 0 && phase_change_to[k] != (phase_change_to[k - 1] + 1) % (int'(sh_hop[5:0]) + 1))
        fail($sformatf("retune %0d to list entry %0d after entry %0d", k, phase_change_to[k], phase_change_to[k - 1]));
    end
    for (int k = 0; k < hp_n; k++)
      note($sformatf("ctl_hop_pending %0d at cycle %0d", hp_level[k], hp_t[k]));
    if (hp_n < 4)
      fail($sformatf("ctl_hop_pending changed %0d times, at least 4 expected", hp_n));
    if (phase_changes > 0) begin
      apb_read(A_STATUS, status);
      apb_read(A_FCW, fcw_now);
      apb_read(A_EVENTS, events);
      channel = int'(status[13:8]);
      entry = phase_change_to[phase_changes - 1];
      if (channel != int'(sh_hop_list[entry][5:0]))
        fail($sformatf("STATUS.CHANNEL %0d, the last retune went to %0d", channel, sh_hop_list[entry][5:0]));
      if (fcw_now != sh_ch_base + sh_hop_list[entry][5:0] * sh_ch_step)
        fail($sformatf("FCW %h, expected %h", fcw_now, sh_ch_base + sh_hop_list[entry][5:0] * sh_ch_step));
      if (!events[EV_HOP_DONE])
        fail("EVENTS.HOP_DONE not set after the hops");
    end
  endtask

  // listen: LBT against a neighbour and a weak tone on the channel
  task automatic listen_once(input real offset_hz, input real amplitude, output logic [31:0] energy,
                             output int verdict);
    logic [31:0] events;
    int          polls;
    real         fs;
    fs = 1.0e9 / dsp_period_ns;
    tone_amp = amplitude;
    tone_step = 2.0 * PI * ((real'(int'(sh_ch_base)) / 4294967296.0) * fs + offset_hz) / fs;
    adc_mode = 1;
    apb_write(A_EVENTS, 32'h1F);
    wait_dsp(200);
    // the carrier request on a fixed phase of 256 cycles, for the same reason
    do
      @(negedge dsp_clk);
    while (cyc % 256 != 0);
    ctl_carrier_on = 1'b1;
    listen_on_time = $realtime;
    listen_count++;
    verdict = 0;
    polls = 0;
    while (verdict == 0) begin
      wait_dsp(64);
      apb_read(A_EVENTS, events);
      if (events[EV_LBT_BUSY])
        verdict = 1;
      if (events[EV_LBT_CLEAR])
        verdict = verdict == 1 ? 3 : 2;
      polls++;
      if (polls > 2000) begin
        fail("no LBT result");
        break;
      end
    end
    apb_read(A_ENERGY, energy);
    // The request falls on the same phase, so that every request lasts a
    // whole number of 256 cycles and the energy path's phase counter is left
    // as a run with cell delays leaves it.
    do
      @(negedge dsp_clk);
    while (cyc % 256 != 0);
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 8000, "after listening");
    adc_mode = 0;
  endtask

  task automatic run_listen();
    logic [31:0] energy;
    logic [31:0] reference;
    logic [31:0] threshold;
    int          verdict;
    real         amplitude;
    realtime     window_time;
    apb_write(A_CTRL, 32'h2);
    apb_write(A_CH_BASE, 32'h01F0_0000);
    apb_write(A_LISTEN, 32'd64);
    apb_write(A_THRESH, 32'hFFFF_FFFF);
    load_basic_tables(16'h5040);

    // reference level: the tone on the channel, threshold out of reach
    amplitude = 4000.0;
    listen_once(0.0, amplitude, reference, verdict);
    if (reference == 32'hFFFF_FFFF) begin
      amplitude = 1000.0;
      listen_once(0.0, amplitude, reference, verdict);
    end
    // The channel filter's history has no reset, so the first listen after
    // power-up starts from unknown words. The power window lies in a later
    // listen of the same tone, when every word holds a sample.
    if (listen_count == 1) begin
      listen_once(0.0, amplitude, reference, verdict);
    end
    window_time = listen_on_time;
    note($sformatf("on-channel tone of %0.0f: ENERGY %0d", amplitude, reference));
    if (verdict != 2)
      fail($sformatf("LBT verdict %0d with the threshold at its maximum", verdict));
    if (reference < 32'd1000)
      fail($sformatf("ENERGY %0d for a tone on the channel", reference));

    // strong neighbours, 30 dB above the threshold: clear
    threshold = reference / 1000;
    apb_write(A_THRESH, threshold);
    listen_once(200.0e3, amplitude, energy, verdict);
    note($sformatf("neighbour at +200 kHz: ENERGY %0d, threshold %0d", energy, threshold));
    if (verdict != 2)
      fail($sformatf("neighbour at +200 kHz, 30 dB above the threshold: verdict %0d, not clear", verdict));
    if (energy > reference / 10000)
      fail($sformatf("neighbour at +200 kHz attenuated by less than 40 dB: %0d against %0d", energy, reference));
    listen_once(-500.0e3, amplitude, energy, verdict);
    note($sformatf("neighbour at -500 kHz: ENERGY %0d", energy));
    if (verdict != 2)
      fail($sformatf("neighbour at -500 kHz, 30 dB above the threshold: verdict %0d, not clear", verdict));
    if (energy > reference / 10000)
      fail($sformatf("neighbour at -500 kHz attenuated by less than 40 dB: %0d against %0d", energy, reference));

    // weak tone on the channel, 6 dB above the threshold: busy
    listen_once(0.0, amplitude / 16.0, energy, verdict);
    note($sformatf("weak tone on the channel: ENERGY %0d", energy));
    if (verdict != 1)
      fail($sformatf("weak tone on the channel: verdict %0d, not busy", verdict));
    if (real'(energy) < real'(reference) / 256.0 * 0.79 || real'(energy) > real'(reference) / 256.0 * 1.26)
      fail($sformatf("ENERGY %0d for a tone 24 dB down, expected about %0d", energy, reference / 256));
    // the reference listen: LISTEN lasts (16 + 64) x 128 cycles from its start
    power_window(window_time + 5000.0 * 1ns, window_time + 70000.0 * 1ns);
  endtask

  // symbol edges and ramps of EDGE, and a unit gain in LUT0; after power-up
  // the macros hold unknown words, which a four-state run would carry
  task automatic load_basic_tables(logic [15:0] level);
    load_basic_tables_from(level, 256);
  endtask

  task automatic load_basic_tables_from(logic [15:0] level, int words);
    int          edge_len;
    int          base;
    logic [15:0] up;
    logic [15:0] down;
    edge_len = field(sh_edge, 0, 7);
    base = field(sh_edge, 8, 8);
    for (int k = 0; k < edge_len; k++) begin
      up = 16'(int'(level) * (k + 1) / edge_len);
      down = 16'(int'(level) - int'(up));
      apb_write(A_EDGE_TABLE + 14'(4 * ((base + k) % 256)), {down, up});
    end
    load_ramp(level);
    for (int k = 0; k < pd_taps; k++)
      for (int n = 0; n < words; n++)
        apb_write(A_LUT + 14'(14'h400 * k + 4 * n), k == 0 ? 32'h4000_0000 : 32'h0);
  endtask

  task automatic load_ramp(logic [15:0] level);
    int          edge_len;
    int          base;
    logic [15:0] up;
    logic [15:0] down;
    edge_len = field(sh_edge, 0, 7);
    base = field(sh_edge, 8, 8);
    for (int k = 0; k < edge_len; k++) begin
      up = 16'(int'(level) * (k + 1) / edge_len);
      down = 16'(int'(level) - int'(up));
      apb_write(A_EDGE_TABLE + 14'(4 * ((base + 64 + k) % 256)), {down, up});
    end
  endtask

  // tables: reset values, read-back, errors, capture, dsp reset in a write
  task automatic check_reset_values();
    apb_check(A_ID, id_value, "ID");
    apb_check(A_CTRL, 32'h0, "CTRL reset");
    apb_check(A_STATUS, 32'h0, "STATUS reset");
    apb_check(A_EVENTS, 32'h0, "EVENTS reset");
    apb_check(A_PIE0, 32'h340D341A, "PIE0 reset");
    apb_check(A_PIE1, 32'h009C004E, "PIE1 reset");
    apb_check(A_EDGE, 32'h00000004, "EDGE reset");
    apb_check(A_CH_BASE, 32'h0, "CH_BASE reset");
    apb_check(A_CH_STEP, 32'h0, "CH_STEP reset");
    apb_check(A_HOP, 32'h0, "HOP reset");
    apb_check(A_DWELL, 32'hFFFFFFFF, "DWELL reset");
    apb_check(A_LISTEN, 32'h00000100, "LISTEN reset");
    apb_check(A_THRESH, 32'hFFFFFFFF, "THRESH reset");
    apb_check(A_ENERGY, 32'h0, "ENERGY reset");
    apb_check(A_CAPTURE, 32'h0, "CAPTURE reset");
    apb_check(A_FCW, 32'h0, "FCW reset");
    for (int n = 0; n < 32; n++)
      apb_check(A_FIR + 14'(4 * n), n == 31 ? 32'h4000 : 32'h0, "FIR_COEF reset");
    for (int n = 0; n < 64; n++)
      apb_check(A_HOP_LIST + 14'(4 * n), 32'h0, "HOP_LIST reset");
  endtask

  task automatic probe_taps();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_xfer(1'b0, A_LUT + 14'h800, 32'd0, rdata, error, waits);
    pd_taps = error ? 2 : 3;
    note($sformatf("PD_TAPS %0d", pd_taps));
  endtask

  task automatic check_register_rw();
    logic [31:0] value;
    logic [13:0] address [12];
    logic [31:0] mask [12];
    address[0] = A_CTRL;
    mask[0] = 32'h0000_0007;
    address[1] = A_PIE0;
    mask[1] = 32'hFFFF_FFFF;
    address[2] = A_PIE1;
    mask[2] = 32'h03FF_01FF;
    address[3] = A_CH_BASE;
    mask[3] = 32'hFFFF_FFFF;
    address[4] = A_CH_STEP;
    mask[4] = 32'hFFFF_FFFF;
    address[5] = A_HOP;
    mask[5] = 32'h0000_003F;
    address[6] = A_DWELL;
    mask[6] = 32'hFFFF_FFFF;
    address[7] = A_LISTEN;
    mask[7] = 32'h0000_FFFF;
    address[8] = A_THRESH;
    mask[8] = 32'hFFFF_FFFF;
    address[9] = A_CAPTURE;
    mask[9] = 32'h0000_001F;
    address[10] = A_FIR + 14'h10;
    mask[10] = 32'h0000_FFFF;
    address[11] = A_HOP_LIST + 14'h24;
    mask[11] = 32'h0000_003F;
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 12; r++) begin
        value = pass == 0 ? 32'hA5C3_5A3C ^ (r * 32'h0101_0101) : ~(32'hA5C3_5A3C ^ (r * 32'h0101_0101));
        if (address[r] == A_CAPTURE)
          value = value & ~32'h100;
        apb_write(address[r], value);
        apb_check(address[r], value & mask[r], "read-back");
      end
    end
    // EDGE_LEN stays within 1 to 64
    apb_write(A_EDGE, 32'hFFFF_A540);
    apb_check(A_EDGE, 32'h0000_A540, "EDGE read-back");
    apb_write(A_EDGE, 32'h0000_3301);
    apb_check(A_EDGE, 32'h0000_3301, "EDGE read-back");
    // byte lanes of the address are ignored
    apb_write(A_CH_STEP | 14'h3, 32'h1234_5678);
    apb_check(A_CH_STEP | 14'h1, 32'h1234_5678, "CH_STEP through paddr[1:0]");
    // ARM reads 0 and EVENTS stays clear when written
    apb_write(A_CAPTURE, 32'h0000_0005);
    apb_check(A_CAPTURE, 32'h0000_0005, "CAPTURE read-back");
    apb_write(A_EVENTS, 32'hFFFF_FFFF);
    apb_check(A_EVENTS, 32'h0, "EVENTS after a write of ones");
    for (int n = 0; n < 32; n++)
      apb_write(A_FIR + 14'(4 * n), 32'h0001_0000 | (n * 32'h0407 + 3));
    for (int n = 0; n < 64; n++)
      apb_write(A_HOP_LIST + 14'(4 * n), 32'hFFFF_FF00 | (n * 7 + 11));
    for (int n = 0; n < 32; n++)
      apb_check(A_FIR + 14'(4 * n), (n * 32'h0407 + 3) & 32'hFFFF, "FIR_COEF read-back");
    for (int n = 0; n < 64; n++)
      apb_check(A_HOP_LIST + 14'(4 * n), (n * 7 + 11) & 32'h3F, "HOP_LIST read-back");
  endtask

  task automatic check_errors();
    logic [13:0] bad [12];
    bad[0] = 14'h01C;
    bad[1] = 14'h044;
    bad[2] = 14'h07C;
    bad[3] = 14'h200;
    bad[4] = 14'h3FC;
    bad[5] = 14'h800;
    bad[6] = 14'hFFC;
    bad[7] = 14'h1800;
    bad[8] = 14'h1FFC;
    bad[9] = A_LUT + 14'(pd_taps * 14'h400);
    bad[10] = 14'h3FFC;
    bad[11] = 14'h0C0;
    apb_write(A_CH_BASE, 32'h0BAD_F00D);
    for (int b = 0; b < 12; b++) begin
      if (b == 11 && bad[b] < A_HOP_LIST)
        continue;
      apb_expect_error(1'b0, bad[b], 32'd0, "unmapped address");
      apb_expect_error(1'b1, bad[b], 32'h0000_0001, "unmapped address");
    end
    apb_expect_error(1'b1, A_ID, 32'h1234_5678, "write to ID");
    apb_expect_error(1'b1, A_STATUS, 32'h0000_0007, "write to STATUS");
    apb_expect_error(1'b1, A_ENERGY, 32'h0000_0007, "write to ENERGY");
    apb_expect_error(1'b1, A_FCW, 32'h0000_0007, "write to FCW");
    apb_expect_error(1'b1, A_CAPTURE_BUF + 14'h10, 32'h0000_0007, "write to CAPTURE_BUF");
    apb_check(A_ID, id_value, "ID after a refused write");
    apb_check(A_STATUS, 32'h0, "STATUS after a refused write");
    apb_check(A_FCW, 32'h0, "FCW after a refused write");
    apb_check(A_CH_BASE, 32'h0BAD_F00D, "CH_BASE after refused accesses");
  endtask

  logic [31:0] pattern_edge [256];
  logic [31:0] pattern_lut [3][256];

  task automatic load_tables(int seed);
    int unsigned value;
    value = 32'h1357_9BDF + seed;
    for (int n = 0; n < 256; n++) begin
      value = value * 1664525 + 1013904223;
      pattern_edge[n] = value;
      apb_write(A_EDGE_TABLE + 14'(4 * n), value);
    end
    for (int k = 0; k < pd_taps; k++) begin
      for (int n = 0; n < 256; n++) begin
        value = value * 1664525 + 1013904223;
        pattern_lut[k][n] = value;
        apb_write(A_LUT + 14'(14'h400 * k + 4 * n), value);
      end
    end
  endtask

  task automatic check_tables(int skip_table, int skip_word, string what);
    logic [31:0] data;
    for (int n = 0; n < 256; n++) begin
      apb_read(A_EDGE_TABLE + 14'(4 * n), data);
      if (!(skip_table == 0 && skip_word == n) && data !== pattern_edge[n])
        fail($sformatf("%s: EDGE_TABLE[%0d] reads %h, written %h", what, n, data, pattern_edge[n]));
      else if (skip_table == 0 && skip_word == n)
        pattern_edge[n] = data;
    end
    for (int k = 0; k < pd_taps; k++) begin
      for (int n = 0; n < 256; n++) begin
        apb_read(A_LUT + 14'(14'h400 * k + 4 * n), data);
        if (!(skip_table == k + 1 && skip_word == n) && data !== pattern_lut[k][n])
          fail($sformatf("%s: LUT%0d[%0d] reads %h, written %h", what, k, n, data, pattern_lut[k][n]));
        else if (skip_table == k + 1 && skip_word == n)
          pattern_lut[k][n] = data;
      end
    end
  endtask

  task automatic run_tables();
    logic [31:0] data;
    logic [31:0] events;
    int          phase_offset [2];
    check_reset_values();
    probe_taps();
    check_register_rw();
    check_errors();

    // a dsp reset alone restores every register and the hop list
    dsp_reset_pulse();
    wait_apb_ready("after the register checks");
    check_reset_values();

    // tables
    load_tables(0);
    check_tables(-1, -1, "table read-back");

    // table access with the carrier on is refused
    apb_write(A_EDGE, 32'h0000_0004);
    apb_write(A_CH_BASE, 32'h0800_0000);
    apb_write(A_CTRL, 32'h0);
    load_ramp(16'h5040);
    for (int k = 0; k < 4; k++)
      pattern_edge[64 + k] = sh_edge_table[64 + k];
    // the ADC count starts with the carrier request, as the NCO phase does
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    adc_count = 0;
    wait_state(ST_CW, 4000, "carrier on");
    apb_expect_error(1'b0, A_EDGE_TABLE + 14'h20, 32'd0, "EDGE_TABLE read with the carrier on");
    apb_expect_error(1'b1, A_EDGE_TABLE + 14'h20, 32'h0F0F_0F0F, "EDGE_TABLE write with the carrier on");
    apb_expect_error(1'b0, A_LUT + 14'h40, 32'd0, "LUT read with the carrier on");
    apb_expect_error(1'b1, A_LUT + 14'h40, 32'h0F0F_0F0F, "LUT write with the carrier on");
    apb_expect_error(1'b0, A_CAPTURE_BUF, 32'd0, "CAPTURE_BUF read with the carrier on");

    // capture twice in CW, with DELAY 0 and 5
    adc_mode = 2;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        @(negedge dsp_clk);
        ctl_carrier_on = 1'b1;
        adc_count = 0;
        wait_state(ST_CW, 4000, "carrier on");
      end
      wait_dsp(3000);
      apb_write(A_EVENTS, 32'h1F);
      apb_write(A_CAPTURE, pass == 0 ? 32'h100 : 32'h105);
      for (int p = 0; p < 200; p++) begin
        apb_read(A_EVENTS, events);
        if (events[EV_CAP_DONE])
          break;
        wait_dsp(16);
      end
      if (!events[EV_CAP_DONE])
        fail("EVENTS.CAP_DONE not set after a capture");
      apb_read(A_STATUS, data);
      if (!data[5] || data[4])
        fail($sformatf("STATUS %h after a capture: CAP_DONE should be set and CAP_BUSY clear", data));
      apb_write(A_EVENTS, 32'h10);
      apb_check(A_EVENTS, 32'h0, "EVENTS after clearing CAP_DONE");
      @(negedge dsp_clk);
      ctl_carrier_on = 1'b0;
      wait_state(ST_OFF, 4000, "carrier off");
      check_capture(phase_offset[pass]);
    end
    if ((phase_offset[1] - phase_offset[0] + 64) % 32 != 5)
      fail($sformatf("CAPTURE.DELAY 5 moved the ADC against the transmit samples by %0d",
                     (phase_offset[1] - phase_offset[0] + 64) % 32));

    // armed in OFF: busy until the carrier runs, then the first 256 cycles
    // with tx_on, whose transmit samples are still 0 (chain latency)
    apb_write(A_EVENTS, 32'h1F);
    apb_write(A_CAPTURE, 32'h102);
    wait_dsp(200);
    apb_read(A_STATUS, data);
    if (data[5:4] !== 2'b01)
      fail($sformatf("STATUS %h armed in OFF: CAP_BUSY should be set and CAP_DONE clear", data));
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_state(ST_CW, 4000, "carrier on, armed in OFF");
    wait_dsp(400);
    apb_read(A_STATUS, data);
    if (data[5:4] !== 2'b10)
      fail($sformatf("STATUS %h once in CW, armed in OFF: the capture should be done", data));
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 4000, "carrier off");
    check_capture_idle("capture armed in OFF, DELAY 2");
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_state(ST_CW, 4000, "carrier on");

    // armed late in RAMP_DOWN: tx_on falls before the last word, so the
    // capture restarts from the arm and is still busy in OFF
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b0;
    wait_state(ST_RAMP_DOWN, 400, "carrier off");
    wait_dsp(2560);
    apb_write(A_CAPTURE, 32'h100);
    wait_state(ST_OFF, 4000, "carrier off");
    apb_read(A_STATUS, data);
    if (data[5:4] !== 2'b01)
      fail($sformatf("STATUS %h after tx_on fell in a capture: CAP_BUSY should be set and CAP_DONE clear", data));
    apb_read(A_EVENTS, events);
    if (events[EV_CAP_DONE])
      fail("EVENTS.CAP_DONE set by a capture that tx_on cut off");
    // restarted from the arm: the next session fills the whole buffer anew
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_state(ST_CW, 4000, "carrier on after a cut-off capture");
    wait_dsp(400);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 4000, "carrier off");
    apb_read(A_STATUS, data);
    if (data[5:4] !== 2'b10)
      fail($sformatf("STATUS %h after the restarted capture: CAP_DONE should be set", data));
    check_capture_idle("capture restarted after tx_on cut it off, DELAY 0");
    adc_mode = 0;

    // the carrier-on accesses left the tables as they were
    check_tables(-1, -1, "after refused accesses");

    // dsp reset in mid table write; only the word being written may change
    for (int d = 0; d < 12; d++) begin
      int word;
      word = 16 + 9 * d;
      fork
        begin
          logic [31:0] rdata;
          bit          error;
          int          waits;
          apb_xfer(1'b1, (d % 3 == 0 ? A_LUT + 14'h400 * (d % pd_taps) : A_EDGE_TABLE) + 14'(4 * word),
                   32'hC0DE_0000 + d, rdata, error, waits);
        end
        begin
          wait_dsp(d);
          dsp_reset_pulse();
        end
      join
      wait_apb_ready("after a dsp reset in a table write");
      if (d % 3 == 0)
        check_word_later(1 + d % pd_taps, word);
      else
        check_word_later(0, word);
    end
    check_tables_loose("after dsp resets in table writes");
  endtask

  // words written while a dsp reset hit: read them back once, as they are
  int loose_table [16];
  int loose_word [16];
  int loose_n;

  task automatic check_word_later(int table_number, int word);
    loose_table[loose_n] = table_number;
    loose_word[loose_n] = word;
    loose_n++;
  endtask

  task automatic check_tables_loose(string what);
    logic [31:0] data;
    bit          skip;
    for (int n = 0; n < 256; n++) begin
      skip = 1'b0;
      for (int k = 0; k < loose_n; k++)
        if (loose_table[k] == 0 && loose_word[k] == n)
          skip = 1'b1;
      apb_read(A_EDGE_TABLE + 14'(4 * n), data);
      if (!skip && data !== pattern_edge[n])
        fail($sformatf("%s: EDGE_TABLE[%0d] reads %h, written %h", what, n, data, pattern_edge[n]));
    end
    for (int t = 0; t < pd_taps; t++) begin
      for (int n = 0; n < 256; n++) begin
        skip = 1'b0;
        for (int k = 0; k < loose_n; k++)
          if (loose_table[k] == t + 1 && loose_word[k] == n)
            skip = 1'b1;
        apb_read(A_LUT + 14'(14'h400 * t + 4 * n), data);
        if (!skip && data !== pattern_lut[t][n])
          fail($sformatf("%s: LUT%0d[%0d] reads %h, written %h", what, t, n, data, pattern_lut[t][n]));
      end
    end
  endtask

  // capture buffer: consecutive ADC counts, transmit samples turning by the
  // NCO step; returns the ADC count against the transmit phase, mod 32
  task automatic check_capture(output int offset);
    logic [31:0] tx;
    logic [31:0] adc;
    real         angle;
    real         magnitude;
    int          slot;
    int          first_adc;
    int          bad;
    bad = 0;
    offset = -1;
    for (int e = 0; e < 256; e++) begin
      apb_read(A_CAPTURE_BUF + 14'(8 * e), tx);
      apb_read(A_CAPTURE_BUF + 14'(8 * e + 4), adc);
      if (adc[31:16] !== {{2{adc[29]}}, adc[29:16]} || adc[15:0] !== {{2{adc[13]}}, adc[13:0]})
        bad++;
      if (e == 0)
        first_adc = int'(adc[29:16]);
      else if (int'(adc[29:16]) != (first_adc + e) % 16384)
        bad++;
      if (adc[13:0] !== ~adc[29:16])
        bad++;
      if ($test$plusargs("debug") && e < 6)
        note($sformatf("capture %0d: tx %h adc %h", e, tx, adc));
      magnitude = $sqrt(real'(s16(tx[31:16])) ** 2 + real'(s16(tx[15:0])) ** 2);
      if (magnitude < 1000.0)
        bad++;
      angle = $atan2(real'(s16(tx[15:0])), real'(s16(tx[31:16])));
      slot = int'($floor(angle / (2.0 * PI / 32.0) + 0.5));
      if (e == 0)
        offset = ((first_adc - slot) % 32 + 32) % 32;
      else if ((((first_adc + e) - slot) % 32 + 32) % 32 != offset)
        bad++;
    end
    if (bad != 0)
      fail($sformatf("capture buffer: %0d entries out of sequence or unaligned", bad));
  endtask

  // a capture that starts with the carrier: every transmit word is 0 (the
  // chain's latency), and the ADC words are consecutive counts; word 0 is
  // judged on its own
  task automatic check_capture_idle(string what);
    logic [31:0] tx;
    logic [31:0] adc;
    int          first_adc;
    int          word0_adc;
    int          bad;
    bad = 0;
    for (int e = 0; e < 256; e += (e < 2 ? 1 : 5)) begin
      apb_read(A_CAPTURE_BUF + 14'(8 * e), tx);
      apb_read(A_CAPTURE_BUF + 14'(8 * e + 4), adc);
      if (e == 0)
        word0_adc = int'(adc[29:16]);
      else if (e == 1)
        first_adc = int'(adc[29:16]) - 1;
      else if (int'(adc[29:16]) != (first_adc + e) % 16384)
        bad++;
      if (tx !== 32'd0)
        bad++;
    end
    if (bad != 0)
      fail($sformatf("%s: %0d of 53 entries with a transmit word or out of sequence", what, bad));
    if (word0_adc != first_adc % 16384)
      fail($sformatf("%s: word 0 holds the ADC sample of %0d cycles before word 1, not the one before it",
                     what, (first_adc + 1 - word0_adc + 16384) % 16384));
  endtask

  // resets
  task automatic access_after_dsp_reset();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    apb_xfer(1'b0, A_ID, 32'd0, rdata, error, waits);
    if (!error && rdata !== id_value)
      fail($sformatf("first read after dsp reset: ID %h", rdata));
    apb_xfer(1'b1, A_CH_STEP, 32'h0000_1111, rdata, error, waits);
    if (!error)
      apb_check(A_CH_STEP, 32'h0000_1111, "write in the first cycle after dsp reset");
    else
      apb_check(A_CH_STEP, 32'h0, "refused write in the first cycle after dsp reset");
  endtask

  task automatic start_cw_frame();
    logic [31:0] status;
    clear_segment();
    seg_number = 0;
    wq_release[0] = 600;
    wq_data[0] = 32'h8000_0000;
    wq_release[1] = 600;
    wq_data[1] = 32'h2500_0015;
    wq_n = 2;
    car_cycle[0] = 0;
    car_level[0] = 1'b1;
    car_n = 1;
    start_segment();
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    logic [31:0] status;
    bit          error;
    int          waits;
    int          slots_before;
    realtime     done_time;

    // dsp reset alone with a frame in progress and APB traffic
    load_basic_tables(16'h5040);
    apb_write(A_CTRL, 32'h1);
    start_cw_frame();
    wait_dsp(2600);
    if (acc_n == 0)
      fail("the frame before the dsp reset was not taken");
    fork
      begin
        dsp_reset_pulse();
        seg_active = 1'b0;
        ctl_cmd_valid = 1'b0;
        ctl_carrier_on = 1'b0;
      end
      begin
        for (int k = 0; k < 6; k++) begin
          apb_xfer(1'b0, A_STATUS, 32'd0, rdata, error, waits);
          if (rst_edges > 2 && !dsp_rst_n && !error)
            fail("STATUS read completed without PSLVERR during a dsp reset");
        end
      end
    join
    access_after_dsp_reset();
    apb_check(A_CTRL, 32'h0, "CTRL after dsp reset");
    apb_check(A_PIE0, 32'h340D341A, "PIE0 after dsp reset");
    apb_check(A_STATUS, 32'h0, "STATUS after dsp reset");

    // carrier request in the first cycle after dsp reset
    dsp_reset_pulse();
    ctl_carrier_on = 1'b1;
    wait_apb_ready("carrier requested in the first cycle after dsp reset");
    wait_state(ST_CW, 4000, "carrier requested in the first cycle after dsp reset");
    slots_before = ready_count;
    wait_dsp(200);
    if (ready_count - slots_before < 5)
      fail($sformatf("%0d ready slots in 200 CW cycles", ready_count - slots_before));
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 4000, "carrier off");

    // APB reset alone with a frame in progress and a register write in flight
    apb_write(A_CTRL, 32'h1);
    apb_write(A_THRESH, 32'h0000_0777);
    start_cw_frame();
    wait_dsp(2600);
    for (int d = 0; d < 8; d++) begin
      fork
        begin
          apb_xfer(1'b1, A_DWELL, 32'h0000_1000 + d, rdata, error, waits);
        end
        begin
          repeat (d) @(posedge apb_clk);
          #(d * 2.1ns);
          apb_abort = 1'b1;
          apb_reset_pulse();
          apb_abort = 1'b0;
        end
      join
      // the first access after the reset must not take the old acknowledge
      apb_check(A_THRESH, 32'h0000_0777, "first access after APB reset");
      apb_read(A_DWELL, rdata);
      if (rdata !== 32'hFFFF_FFFF && rdata !== 32'h0000_1000 + d)
        fail($sformatf("DWELL %h after an APB reset in its write", rdata));
      apb_check(A_CTRL, 32'h1, "CTRL after APB reset");
    end
    wait_dsp(14000);
    seg_active = 1'b0;
    ctl_carrier_on = 1'b0;
    if (fe_n != 1)
      fail($sformatf("%0d frame ends after APB resets during the frame, 1 expected", fe_n));
    check_frames(1'b0);
    wait_state(ST_OFF, 4000, "carrier off");

    // both resets together at their minimum length
    apb_write(A_CH_STEP, 32'h0000_2222);
    fork
      dsp_reset_pulse();
      apb_reset_pulse();
    join
    wait_apb_ready("after both resets");
    apb_check(A_CH_STEP, 32'h0, "CH_STEP after both resets");

    // APB reset at its minimum inside a dsp reset: the slave leaves reset
    // through two flops, so an access set up in the first cycle after
    // apb_rst_n rises is refused at the third apb_clk edge (two wait
    // states), and the next one, to an idle slave, at once
    dsp_reset_assert();
    dsp_reset_hold();
    apb_reset_pulse();
    apb_xfer(1'b0, A_ID, 32'd0, rdata, error, waits);
    if (!error || waits != 2 || rdata !== 32'd0)
      fail($sformatf("read in the first cycle after an APB reset, dsp reset held: %0d wait states, PSLVERR %b, PRDATA %h; expected 2, 1, 0",
                     waits, error, rdata));
    apb_xfer(1'b1, A_CH_STEP, 32'h0000_6666, rdata, error, waits);
    if (!error || waits != 0)
      fail($sformatf("write to an idle slave in dsp reset: %0d wait states, PSLVERR %b; expected 0, 1", waits, error));
    dsp_reset_release();
    wait_apb_ready("after an APB reset inside a dsp reset");
    apb_check(A_CH_STEP, 32'h0, "CH_STEP after a write refused in dsp reset");

    // R10: dsp reset in each cycle of an APB transfer
    for (int d = 0; d < 26; d++) begin
      apb_write(A_CH_STEP, 32'h0000_3333);
      fork
        begin
          apb_xfer(d % 2, A_CH_STEP, 32'h0000_4444, rdata, error, waits);
          done_time = $realtime;
          if (!error && d % 2 == 0 && rdata !== 32'h0000_3333)
            fail($sformatf("read at dsp reset offset %0d completed without PSLVERR, %0.1f ns after the reset asserted, with %h",
                           d, ($realtime - fall_time) / 1ns, rdata));
        end
        begin
          repeat (d) @(posedge dsp_clk);
          dsp_reset_assert();
          dsp_reset_hold();
          dsp_reset_release();
        end
      join
      // in flight when the reset asserted: PSLVERR within the synchronizer's delay
      if (done_time > fall_time + 3.0 * apb_period_ns * 1ns && !error)
        fail($sformatf("%s at dsp reset offset %0d completed %0.1f ns after the reset asserted without PSLVERR",
                       d % 2 ? "write" : "read", d, (done_time - fall_time) / 1ns));
      if (done_time > fall_time + 5.0 * apb_period_ns * 1ns)
        fail($sformatf("%s at dsp reset offset %0d completed %0.1f ns after the reset asserted",
                       d % 2 ? "write" : "read", d, (done_time - fall_time) / 1ns));
      wait_apb_ready("after a dsp reset in a transfer");
      apb_check(A_CH_STEP, 32'h0, "CH_STEP after a dsp reset in a transfer");
    end

    // R10: access with dsp reset held and dsp_clk stopped
    dsp_reset_assert();
    wait_dsp(20);
    dsp_clk_run = 1'b0;
    repeat (4) @(posedge apb_clk);
    for (int k = 0; k < 2; k++) begin
      apb_xfer(k, A_STATUS, 32'd0, rdata, error, waits);
      if (!error)
        fail("access with dsp_clk stopped in dsp reset completed without PSLVERR");
      if (waits > 3)
        fail($sformatf("access with dsp_clk stopped in dsp reset took %0d wait states", waits));
    end
    dsp_clk_run = 1'b1;
    wait_dsp(20);
    dsp_reset_release();
    wait_apb_ready("after the stopped-clock reset");

    // dsp reset alone at minimum length with a frame, then a fresh frame
    apb_write(A_CTRL, 32'h1);
    load_ramp(16'h5040);
    start_cw_frame();
    wait_dsp(1200);
    dsp_reset_pulse();
    seg_active = 1'b0;
    ctl_cmd_valid = 1'b0;
    ctl_carrier_on = 1'b0;
    wait_apb_ready("after a dsp reset in a frame");
    apb_write(A_CTRL, 32'h1);
    start_cw_frame();
    wait_dsp(15000);
    seg_active = 1'b0;
    ctl_carrier_on = 1'b0;
    if (acc_n != 2 || fe_n != 1)
      fail($sformatf("frame after dsp reset: %0d words taken, %0d frame ends", acc_n, fe_n));
    check_frames(1'b0);
    wait_state(ST_OFF, 4000, "carrier off");

    // test mode: the tester drives both resets past their synchronizers
    apb_write(A_CH_STEP, 32'h0000_5555);
    @(negedge apb_clk);
    test_mode = 1'b1;
    fork
      dsp_reset_pulse();
      apb_reset_pulse();
    join
    wait_apb_ready("after both resets in test mode");
    apb_check(A_CH_STEP, 32'h0, "CH_STEP after both resets in test mode");
    @(negedge apb_clk);
    test_mode = 1'b0;
    wait_dsp(8);
    apb_check(A_ID, id_value, "ID after test mode");
  endtask

  // LBT_LAST: the result of the last completed listen, in STATUS[6]. With
  // a window of one sample and the ADC at zero, THRESH 0 makes every listen
  // busy and THRESH 0xFFFFFFFF every listen clear.
  localparam int LBT_LISTEN = (16 + 1) * 128;
  localparam logic [31:0] LBT_CH_BASE = 32'h0203_0405;
  localparam logic [31:0] LBT_CH_STEP = 32'h0001_0203;
  localparam logic [5:0] LBT_CHANNEL = 6'd45;
  // Sweeps of a write to EVENTS: the write starts at an apb_clk fall,
  // counted from the carrier request, and each attempt moves the request
  // within an apb_clk period. The busy result comes 2213 dsp_clk cycles
  // after the request and the clear result of the next listen 2212 cycles
  // later; the writes of a sweep span four apb_clk periods around each.
  localparam int SWEEP_BINS = 8;
  localparam int SWEEP_FALLS = 4;
  localparam int SWEEP_BUSY_FALL = 829;
  localparam int SWEEP_CLEAR_FALL = 1660;

  realtime     apb_fall_time;
  int unsigned apb_falls;

  always @(negedge apb_clk) begin
    apb_fall_time = $realtime;
    apb_falls++;
  end

  // the next access starts at apb_clk fall number fall
  task automatic wait_apb_fall(int unsigned fall, string what);
    if (apb_falls >= fall)
      fail($sformatf("%s: apb_clk fall %0d already passed", what, fall));
    wait (apb_falls >= fall - 1);
  endtask

  task automatic lbt_setup(logic [31:0] threshold);
    apb_write(A_CTRL, 32'h2);
    apb_write(A_EDGE, 32'h0000_0004);
    apb_write(A_CH_BASE, LBT_CH_BASE);
    apb_write(A_CH_STEP, LBT_CH_STEP);
    apb_write(A_HOP, 32'h0);
    apb_write(A_DWELL, 32'hFFFF_FFFF);
    apb_write(A_LISTEN, 32'd1);
    apb_write(A_THRESH, threshold);
    apb_write(A_CAPTURE, 32'h0);
    apb_write(A_HOP_LIST, {26'd0, LBT_CHANNEL});
  endtask

  task automatic check_lbt_last(bit expected, string what);
    logic [31:0] status;
    apb_read(A_STATUS, status);
    if (status[STATUS_LBT_LAST] !== expected)
      fail($sformatf("%s: STATUS %h, LBT_LAST (STATUS[6]) %b, expected %b",
                     what, status, status[STATUS_LBT_LAST], expected));
  endtask

  task automatic wait_lbt_event(int bit_index, string what);
    logic [31:0] events;
    for (int polls = 0; polls < 4 * LBT_LISTEN / 32; polls++) begin
      apb_read(A_EVENTS, events);
      if (events[bit_index])
        return;
      wait_dsp(32);
    end
    fail($sformatf("%s: EVENTS.%s not set", what, bit_index == EV_LBT_BUSY ? "LBT_BUSY" : "LBT_CLEAR"));
  endtask

  task automatic carrier_off(string what);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 8000, what);
  endtask

  // two listens between host reads
  task automatic lbt_two_listens();
    logic [31:0] events;

    // busy, then clear
    apb_write(A_THRESH, 32'h0);
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_dsp(3 * LBT_LISTEN / 2);
    apb_write(A_THRESH, 32'hFFFF_FFFF);
    wait_dsp(2 * LBT_LISTEN);
    apb_read(A_EVENTS, events);
    if (events[EV_LBT_CLEAR:EV_LBT_BUSY] !== 2'b11)
      fail($sformatf("EVENTS %h after a busy and a clear listen", events));
    check_lbt_last(1'b0, "a busy listen, then a clear one, no read between");
    carrier_off("carrier off after two listens");

    // clear, then busy
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_dsp(3 * LBT_LISTEN / 2);
    apb_write(A_THRESH, 32'h0);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b0;
    // back in OFF after the wake, the ramp and 2576 flush cycles; a request
    // that came earlier would keep the carrier in CW
    wait_dsp(4000);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_dsp(3 * LBT_LISTEN / 2);
    apb_read(A_EVENTS, events);
    if (events[EV_LBT_CLEAR:EV_LBT_BUSY] !== 2'b11)
      fail($sformatf("EVENTS %h after a clear and a busy listen", events));
    check_lbt_last(1'b1, "a clear listen, then a busy one, no read between");
    carrier_off("carrier off after two listens");
  endtask

  // collision sweeps
  realtime sweep_busy_delta [SWEEP_BINS * SWEEP_FALLS];
  bit      sweep_busy_kept [SWEEP_BINS * SWEEP_FALLS];
  realtime sweep_clear_delta [SWEEP_BINS * SWEEP_FALLS];
  bit      sweep_clear_kept [SWEEP_BINS * SWEEP_FALLS];

  task automatic lbt_collision(int attempt);
    realtime     bin_from;
    realtime     lead;
    int unsigned carrier_falls;
    int          step;
    logic [31:0] events;
    logic [31:0] status;
    int          tries;
    apb_write(A_THRESH, 32'h0);

    // carrier request at a dsp_clk fall whose lead on the next apb_clk fall
    // lies in this attempt's bin, so that the writes step by a fraction of
    // a dsp_clk cycle over the attempts. A bin is 0.1 ns wider than an
    // eighth of the period, since the leads of eight successive dsp_clk falls
    // lie up to 2.554 ns apart.
    bin_from = apb_period_ns * 1ns * (attempt % SWEEP_BINS) / SWEEP_BINS;
    tries = 0;
    forever begin
      @(negedge dsp_clk);
      lead = apb_fall_time + apb_period_ns * 1ns - $realtime;
      if (lead >= bin_from && lead < bin_from + apb_period_ns * 1ns / SWEEP_BINS + 0.1ns)
        break;
      tries++;
      if (tries > 4 * SWEEP_BINS) begin
        fail($sformatf("collision %0d: no dsp_clk fall in its bin", attempt));
        break;
      end
    end
    ctl_carrier_on = 1'b1;
    carrier_falls = apb_falls;
    step = attempt / SWEEP_BINS;

    // write against the busy result
    wait_apb_fall(carrier_falls + SWEEP_BUSY_FALL + step, "write against the busy result");
    sweep_busy_delta[attempt] = lead + apb_period_ns * 1ns * (SWEEP_BUSY_FALL + step - 1);
    apb_write(A_EVENTS, 32'h6);
    apb_read(A_EVENTS, events);
    apb_read(A_STATUS, status);
    sweep_busy_kept[attempt] = events[EV_LBT_BUSY];
    if (events[EV_LBT_CLEAR])
      fail($sformatf("collision %0d: EVENTS %h, LBT_CLEAR still set after its write", attempt, events));
    if (status[STATUS_LBT_LAST] !== 1'b1)
      fail($sformatf("collision %0d: STATUS %h after a busy listen met a write to EVENTS, LBT_LAST %b, expected 1",
                     attempt, status, status[STATUS_LBT_LAST]));
    apb_write(A_THRESH, 32'hFFFF_FFFF);

    // write against the clear result
    wait_apb_fall(carrier_falls + SWEEP_CLEAR_FALL + step, "write against the clear result");
    sweep_clear_delta[attempt] = lead + apb_period_ns * 1ns * (SWEEP_CLEAR_FALL + step - 1);
    apb_write(A_EVENTS, 32'h6);
    apb_read(A_EVENTS, events);
    apb_read(A_STATUS, status);
    sweep_clear_kept[attempt] = events[EV_LBT_CLEAR];
    if (events[EV_LBT_BUSY])
      fail($sformatf("collision %0d: EVENTS %h, LBT_BUSY still set after its write", attempt, events));
    if (status[STATUS_LBT_LAST] !== 1'b0)
      fail($sformatf("collision %0d: STATUS %h after a clear listen met a write to EVENTS, LBT_LAST %b, expected 0",
                     attempt, status, status[STATUS_LBT_LAST]));
    carrier_off("carrier off after a collision");
  endtask

  // The event bit stays set for every write up to the one in the event's
  // cycle and is cleared by every later write. Writes less than a dsp_clk
  // cycle apart on either side of that edge show that one met the event.
  task automatic check_sweep(ref realtime delta [SWEEP_BINS * SWEEP_FALLS], ref bit kept [SWEEP_BINS * SWEEP_FALLS],
                             input string what);
    realtime last_kept;
    realtime first_cleared;
    bit      any_kept;
    bit      any_cleared;
    any_kept = 1'b0;
    any_cleared = 1'b0;
    for (int a = 0; a < SWEEP_BINS * SWEEP_FALLS; a++) begin
      if (kept[a] && (!any_kept || delta[a] > last_kept)) begin
        last_kept = delta[a];
        any_kept = 1'b1;
      end
      if (!kept[a] && (!any_cleared || delta[a] < first_cleared)) begin
        first_cleared = delta[a];
        any_cleared = 1'b1;
      end
    end
    if (!any_kept || !any_cleared)
      fail($sformatf("%s: every write %s the event bit; the sweep missed the listen end",
                     what, any_kept ? "kept" : "cleared"));
    else if (last_kept > first_cleared)
      fail($sformatf("%s: a write %0.3f ns after the carrier request cleared the event bit, a later one at %0.3f ns kept it",
                     what, first_cleared / 1ns, last_kept / 1ns));
    else if (first_cleared - last_kept >= dsp_period_ns * 1ns)
      fail($sformatf("%s: writes at %0.3f and %0.3f ns are a dsp_clk cycle apart or more; none is known to meet the event",
                     what, last_kept / 1ns, first_cleared / 1ns));
    else
      note($sformatf("%s: writes up to %0.3f ns after the carrier request keep the event bit, from %0.3f ns clear it",
                     what, last_kept / 1ns, first_cleared / 1ns));
  endtask

  // every register, FIR_COEF and HOP_LIST word after distinctive writes;
  // the table words at the low word addresses of ID and STATUS carry bits 0
  // and 6 in both values over the two passes
  task automatic check_register_map(bit lbt_last, logic [5:0] channel, logic [31:0] fcw, string what);
    logic [31:0] value [16];
    logic [31:0] events;
    logic [31:0] expected;
    logic [31:0] table_value;
    apb_read(A_EVENTS, events);
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 1; r < 16; r++) begin
        value[r] = 32'h6B94_C21E ^ (r * 32'h0F1E_2D3C);
        if (pass == 1)
          value[r] = ~value[r];
      end
      value[15] = value[15] & ~32'h100;
      apb_write(A_CTRL, value[1]);
      apb_write(A_EVENTS, value[3]);
      apb_write(A_PIE0, value[4]);
      apb_write(A_PIE1, value[5]);
      apb_write(A_EDGE, value[6]);
      apb_write(A_CH_BASE, value[8]);
      apb_write(A_CH_STEP, value[9]);
      apb_write(A_HOP, value[10]);
      apb_write(A_DWELL, value[11]);
      apb_write(A_LISTEN, value[12]);
      apb_write(A_THRESH, value[13]);
      apb_write(A_CAPTURE, value[15]);
      for (int n = 0; n < 32; n++) begin
        table_value = 32'hA5C3_5A3C ^ (n * 32'h0001_0407);
        apb_write(A_FIR + 14'(4 * n), pass == 0 ? table_value : ~table_value);
      end
      for (int n = 0; n < 64; n++) begin
        table_value = 32'h3C5A_C3A5 ^ (n * 32'h0101_0125);
        apb_write(A_HOP_LIST + 14'(4 * n), pass == 0 ? table_value : ~table_value);
      end

      // registers
      events = events & ~value[3];
      apb_check(A_ID, id_value, {what, ": ID"});
      apb_check(A_CTRL, value[1] & 32'h7, {what, ": CTRL"});
      apb_check(A_STATUS, {18'd0, channel, 1'b0, lbt_last, 6'd0}, {what, ": STATUS"});
      apb_check(A_EVENTS, events & 32'h1F, {what, ": EVENTS"});
      apb_check(A_PIE0, value[4], {what, ": PIE0"});
      apb_check(A_PIE1, value[5] & 32'h03FF_01FF, {what, ": PIE1"});
      expected = {16'd0, value[6][15:8], 8'd0};
      if (value[6][6:0] == 7'd0)
        expected[6:0] = 7'd1;
      else if (value[6][6:0] > 7'd64)
        expected[6:0] = 7'd64;
      else
        expected[6:0] = value[6][6:0];
      apb_check(A_EDGE, expected, {what, ": EDGE"});
      apb_check(A_CH_BASE, value[8], {what, ": CH_BASE"});
      apb_check(A_CH_STEP, value[9], {what, ": CH_STEP"});
      apb_check(A_HOP, value[10] & 32'h3F, {what, ": HOP"});
      apb_check(A_DWELL, value[11], {what, ": DWELL"});
      apb_check(A_LISTEN, value[12] & 32'hFFFF, {what, ": LISTEN"});
      apb_check(A_THRESH, value[13], {what, ": THRESH"});
      apb_check(A_ENERGY, 32'h0, {what, ": ENERGY"});
      apb_check(A_CAPTURE, value[15] & 32'h1F, {what, ": CAPTURE"});
      apb_check(A_FCW, fcw, {what, ": FCW"});

      // tables
      for (int n = 0; n < 32; n++) begin
        table_value = 32'hA5C3_5A3C ^ (n * 32'h0001_0407);
        if (pass == 1)
          table_value = ~table_value;
        apb_check(A_FIR + 14'(4 * n), table_value & 32'hFFFF, {what, ": FIR_COEF"});
      end
      for (int n = 0; n < 64; n++) begin
        table_value = 32'h3C5A_C3A5 ^ (n * 32'h0101_0125);
        if (pass == 1)
          table_value = ~table_value;
        apb_check(A_HOP_LIST + 14'(4 * n), table_value & 32'h3F, {what, ": HOP_LIST"});
      end
    end
  endtask

  task automatic run_lbt_last();
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          done;
    logic [31:0] fcw;
    fcw = LBT_CH_BASE + LBT_CHANNEL * LBT_CH_STEP;
    load_basic_tables(16'h5040);
    lbt_setup(32'h0);
    check_lbt_last(1'b0, "after power-on");

    // busy, then clear
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_lbt_event(EV_LBT_BUSY, "busy listen");
    check_lbt_last(1'b1, "after a busy listen");
    apb_write(A_EVENTS, 32'd1 << EV_LBT_BUSY);
    apb_write(A_THRESH, 32'hFFFF_FFFF);
    wait_lbt_event(EV_LBT_CLEAR, "clear listen after a busy one");
    check_lbt_last(1'b0, "after a busy listen, then a clear one");
    apb_check(A_EVENTS, 32'd1 << EV_LBT_CLEAR, "EVENTS after a busy listen, its clear, then a clear listen");
    carrier_off("carrier off after a clear listen");
    check_lbt_last(1'b0, "a clear listen, then the carrier through CW to OFF");

    // clear, then busy; the next listen is cut off by the carrier request
    apb_write(A_THRESH, 32'h0);
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_lbt_event(EV_LBT_BUSY, "busy listen after a clear one");
    check_lbt_last(1'b1, "after a clear listen, then a busy one");
    carrier_off("carrier off in a listen");
    check_lbt_last(1'b1, "a busy listen, then one cut off by the carrier request");

    lbt_two_listens();

    // event and clear in one cycle
    apb_write(A_THRESH, 32'h0);
    for (int a = 0; a < SWEEP_BINS * SWEEP_FALLS; a++)
      lbt_collision(a);
    check_sweep(sweep_busy_delta, sweep_busy_kept, "EVENTS.LBT_BUSY against its clear");
    check_sweep(sweep_clear_delta, sweep_clear_kept, "EVENTS.LBT_CLEAR against its clear");

    // register map with LBT_LAST clear, then set
    check_register_map(1'b0, LBT_CHANNEL, fcw, "register map, LBT_LAST clear");
    lbt_setup(32'h0);
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_lbt_event(EV_LBT_BUSY, "busy listen before the register map");
    carrier_off("carrier off in a listen");
    check_register_map(1'b1, LBT_CHANNEL, fcw, "register map, LBT_LAST set");

    // dsp reset alone in mid-listen, at its minimum length
    lbt_setup(32'h0);
    apb_write(A_EVENTS, 32'h1F);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    wait_lbt_event(EV_LBT_BUSY, "busy listen before the dsp reset");
    check_lbt_last(1'b1, "before the dsp reset");
    wait_dsp(LBT_LISTEN / 2);
    dsp_reset_pulse();
    ctl_carrier_on = 1'b0;

    // STATUS from the first cycle after the reset until the slave takes it
    for (int k = 0; k < 40; k++) begin
      apb_xfer(1'b0, A_STATUS, 32'd0, rdata, error, waits);
      if (rdata[STATUS_LBT_LAST] !== 1'b0)
        fail($sformatf("read %0d of STATUS after a dsp reset in mid-listen: %h, LBT_LAST set", k, rdata));
      if (!error)
        break;
    end
    if (error)
      fail("STATUS reads still refused 40 transfers after a dsp reset in mid-listen");
    else if (rdata !== 32'h0)
      fail($sformatf("first STATUS read taken after a dsp reset in mid-listen: %h, expected 0", rdata));
    check_lbt_last(1'b0, "after a dsp reset in mid-listen");

    // cleared until the next listen completes
    lbt_setup(32'h0);
    check_lbt_last(1'b0, "after a dsp reset, configured again");
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b1;
    done = 1'b0;
    for (int polls = 0; polls < 4 * LBT_LISTEN / 32 && !done; polls++) begin
      apb_read(A_STATUS, status);
      apb_read(A_EVENTS, events);
      if (status[STATUS_LBT_LAST] && !events[EV_LBT_BUSY])
        fail($sformatf("after a dsp reset: STATUS %h, LBT_LAST set before the next listen completed", status));
      done = events[EV_LBT_BUSY];
      if (!done)
        wait_dsp(32);
    end
    if (!done)
      fail("after a dsp reset: no listen completed");
    check_lbt_last(1'b1, "after the first listen after a dsp reset");
    carrier_off("carrier off after the dsp reset");
  endtask

  // ---------------------------------------------------------------------
  // runs at single rules of the specification, each with its own stimulus

  // One generator for the draws below, so that both simulators draw the
  // same values for a given +seed.
  int unsigned draw_state;

  // A linear congruential step, mixed on the way out so that neighbouring
  // seeds give unrelated draws.
  function automatic int draw(int low, int high);
    int unsigned value;
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    value = draw_state ^ (draw_state >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // The request rises at a dsp_clk fall whose count is a multiple of 256,
  // so that the encoder's sample phase repeats from one session to the next.
  task automatic carrier_on_aligned(output int rise);
    do
      @(negedge dsp_clk);
    while (cyc % 256 != 0);
    ctl_carrier_on = 1'b1;
    rise = int'(cyc);
  endtask

  task automatic wait_until(int count);
    while (int'(cyc) < count)
      @(negedge dsp_clk);
  endtask

  // outputs are read at the dsp_clk fall, after the edge that launched them
  task automatic wait_ready(input int limit, output int slot);
    slot = -1;
    for (int n = 0; n < limit; n++) begin
      @(negedge dsp_clk);
      if (ctl_cmd_ready === 1'b1) begin
        slot = int'(cyc);
        return;
      end
    end
  endtask

  task automatic carrier_down(string what);
    @(negedge dsp_clk);
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 8000, what);
  endtask

  // Edges and ramps of EDGE at a level of 1024, so that the envelope stays
  // within the first 32 LUT words and only those need a known gain.
  task automatic load_low_tables();
    load_basic_tables_from(16'h0400, 32);
  endtask

  // cw_fold_gain: the fold must keep the carrier of the full tap sum
  localparam int CW_INDEX = 10000 >> 7;

  task automatic fold_case(string what, logic [31:0] gain0, logic [31:0] gain1, logic [31:0] increment,
                           int period, int tolerance, bit ramp_words);
    int level_i [4];
    int level_q [4];
    int rise;
    int start;
    int last_ready;
    int off;
    int first_t;
    int first_i;
    int first_q;
    int di;
    int dq;
    // The first case loads every word that the ramp up passes, the later
    // ones only those around the CW index.
    apb_write(A_CH_BASE, increment);
    for (int k = 0; k < pd_taps; k++)
      for (int n = ramp_words ? 0 : CW_INDEX - 4; n < (ramp_words ? 128 : CW_INDEX + 5); n++)
        apb_write(A_LUT + 14'(14'h400 * k + 4 * n), k == 0 ? gain0 : (k == 1 ? gain1 : 32'h0));

    carrier_on_aligned(rise);
    wait_ready(600, start);
    if (start < 0) begin
      fail($sformatf("%s: no ready slot in CW", what));
      carrier_down(what);
      return;
    end

    // settled level before the hold, one sample for each phase of the NCO
    wait_until(start + 2400);
    for (int n = 0; n < 128; n++) begin
      @(negedge dsp_clk);
      if (n < period) begin
        level_i[cyc % period] = s14(dac_i);
        level_q[cyc % period] = s14(dac_q);
      end else if (s14(dac_i) != level_i[cyc % period] || s14(dac_q) != level_q[cyc % period]) begin
        fail($sformatf("%s: CW not settled %0d cycles after the first ready slot", what, int'(cyc) - start));
        break;
      end
    end

    // through the hold and the fold
    last_ready = start;
    off = 0;
    while (int'(cyc) < start + 4200) begin
      @(negedge dsp_clk);
      if (ctl_cmd_ready === 1'b1)
        last_ready = int'(cyc);
      di = s14(dac_i) - level_i[cyc % period];
      dq = s14(dac_q) - level_q[cyc % period];
      if (di > tolerance || di < -tolerance || dq > tolerance || dq < -tolerance) begin
        if (off == 0) begin
          first_t = int'(cyc) - start;
          first_i = s14(dac_i);
          first_q = s14(dac_q);
        end
        off++;
      end
    end
    if (last_ready > start + 2600)
      fail($sformatf("%s: ready slot %0d cycles after the first, the chain was not held", what, last_ready - start));
    if (off != 0)
      fail($sformatf("%s: CW fold changed the carrier, dac %0d %0d at cycle %0d after the first ready slot against %0d %0d before the hold (%0d samples more than %0d DAC steps off)",
                     what, first_i, first_q, first_t, level_i[(start + first_t) % period],
                     level_q[(start + first_t) % period], off, tolerance));
    else
      note($sformatf("%s: dac %0d %0d through the hold", what, level_i[0], level_q[0]));
    carrier_down(what);
  endtask

  task automatic run_cw_fold_gain();
    apb_write(A_CTRL, 32'h0);
    apb_write(A_EDGE, 32'h0000_0004);
    apb_write(A_CH_STEP, 32'h0);
    for (int k = 0; k < 4; k++) begin
      apb_write(A_EDGE_TABLE + 14'(4 * k), 32'h07D0_2710);
      apb_write(A_EDGE_TABLE + 14'(4 * (64 + k)), 32'h07D0_2710);
    end

    // G = g_0 + g_1 e^(-jkw) of 2.3, -2.3 and j2.3 at increment 0, and 2.3
    // from a real g_0 and an imaginary g_1 at a quarter turn per cycle.
    // With the NCO turning, a folded sample and a full-sum sample may each be
    // a step off G x(n), in opposite directions, so that case allows 2.
    fold_case("G = 1.5 + 0.8", 32'h6000_0000, 32'h3333_0000, 32'h0, 1, 1, 1'b1);
    fold_case("G = -1.5 - 0.8", 32'hA000_0000, 32'hCCCD_0000, 32'h0, 1, 1, 1'b0);
    fold_case("G = j1.5 + j0.8", 32'h0000_6000, 32'h0000_3333, 32'h0, 1, 1, 1'b0);
    fold_case("G = 1.5 + j0.8 e^(-j pi/2)", 32'h6000_0000, 32'h0000_3333, 32'h4000_0000, 4, 2, 1'b0);
  endtask

  // edge_length: a larger EDGE_LEN written in CW must not reopen the
  // finished edge; the next frame runs its edges with the new length
  localparam int EDGE_FRAME_CYCLES = 32 * (52 + 50 + 140) + L_CMD_DOC + 1000;

  int frame_i [EDGE_FRAME_CYCLES];
  int frame_q [EDGE_FRAME_CYCLES];
  int frame_ref_i [EDGE_FRAME_CYCLES];
  int frame_ref_q [EDGE_FRAME_CYCLES];

  // DAC level of a constant envelope at increment 0 and unit gain
  function automatic int flat_dac(int level);
    int x;
    x = level * 32766;
    x = x >= 0 ? (x + 16384) >>> 15 : -((-x + 16384) >>> 15);
    return x >= 0 ? (x + 2) >>> 2 : -((-x + 2) >>> 2);
  endfunction

  task automatic edge_table_write(int word, int falling, int rising);
    apb_write(A_EDGE_TABLE + 14'(4 * (word % 256)), {16'(falling), 16'(rising)});
  endtask

  // One CW session. The EDGE write, if any, is made write_at cycles after
  // the first ready slot, and a FRAME_SYNC word follows if frame is set.
  task automatic edge_session(input string what, input int write_at, input logic [31:0] edge_value,
                              input int level, input bit frame, input int low);
    int rise;
    int start;
    int accept;
    int expected;
    int off;
    int first_t;
    int first_i;
    int di;
    int dq;
    carrier_on_aligned(rise);
    wait_ready(600, start);
    if (start < 0) begin
      fail($sformatf("%s: no ready slot in CW", what));
      carrier_down(what);
      return;
    end

    // the CW level holds from the settled chain on
    expected = flat_dac(level);
    off = 0;
    fork
      begin
        wait_until(start + 2400);
        while (int'(cyc) < start + 5000) begin
          @(negedge dsp_clk);
          di = s14(dac_i) - expected;
          dq = s14(dac_q);
          if (di > 1 || di < -1 || dq > 1 || dq < -1) begin
            if (off == 0) begin
              first_t = int'(cyc) - start;
              first_i = s14(dac_i);
            end
            off++;
          end
        end
      end
      begin
        if (write_at >= 0) begin
          wait_until(start + write_at);
          apb_write(A_EDGE, edge_value);
        end
      end
    join
    if (off != 0)
      fail($sformatf("%s: EDGE_LEN raised in CW reopened the finished edge, dac_i %0d at cycle %0d after the first ready slot, CW level %0d (%0d samples off)",
                     what, first_i, first_t, expected, off));
    if (!frame) begin
      carrier_down(what);
      return;
    end

    // FRAME_SYNC, last, taken in a later ready slot; the word moves on the
    // edge after the fall that sees ready high
    ctl_cmd_data = 32'hA000_0000;
    ctl_cmd_valid = 1'b1;
    accept = -1;
    while (accept < 0 && int'(cyc) < start + 5400) begin
      @(negedge dsp_clk);
      if (ctl_cmd_ready === 1'b1)
        accept = int'(cyc);
    end
    @(negedge dsp_clk);
    ctl_cmd_valid = 1'b0;
    ctl_cmd_data = 32'd0;
    if (accept < 0) begin
      fail($sformatf("%s: FRAME_SYNC word not taken", what));
      carrier_down(what);
      return;
    end

    // DAC samples of cycles accept + 1 on, and the delimiter's low level
    // 32 samples past its first sample
    frame_i[0] = s14(dac_i);
    frame_q[0] = s14(dac_q);
    for (int n = 1; n < EDGE_FRAME_CYCLES; n++) begin
      @(negedge dsp_clk);
      frame_i[n] = s14(dac_i);
      frame_q[n] = s14(dac_q);
    end
    if (frame_i[L_CMD_DOC + 32 * 32 - 1] != flat_dac(low) || frame_q[L_CMD_DOC + 32 * 32 - 1] != 0)
      fail($sformatf("%s: dac %0d %0d in the delimiter, expected %0d 0 from the last falling value",
                     what, frame_i[L_CMD_DOC + 32 * 32 - 1], frame_q[L_CMD_DOC + 32 * 32 - 1], flat_dac(low)));
    carrier_down(what);
  endtask

  task automatic run_edge_length();
    int write_at;
    int worst;
    int level;
    int low;
    int first;
    int off;
    apb_write(A_CTRL, 32'h0);
    apb_write(A_PIE0, 32'h3414_5A32);
    apb_write(A_PIE1, 32'h012C_008C);
    apb_write(A_EDGE, 32'h0000_0A08);
    apb_write(A_CH_BASE, 32'h0);
    apb_write(A_CH_STEP, 32'h0);
    for (int k = 0; k < pd_taps; k++)
      for (int n = 0; n < 256; n++)
        apb_write(A_LUT + 14'(14'h400 * k + 4 * n), k == 0 ? 32'h4000_0000 : 32'h0);

    // rising edges to 1000 (k + 1), falling from 20000 - 100 k; EDGE_LEN 14
    // written 300 to 1,000 cycles into CW, while the chain still runs
    for (int k = 0; k < 14; k++) begin
      edge_table_write(10 + k, 20000 - 100 * k, 1000 * (k + 1));
      edge_table_write(74 + k, 500 * (13 - k), 500 * (k + 1));
    end
    write_at = draw(300, 1000);
    note($sformatf("EDGE_LEN 8 to 14 at cycle %0d of CW", write_at));
    edge_session("EDGE_LEN 8 to 14 in CW", write_at, 32'h0000_0A0E, 8000, 1'b0, 0);

    // Random edge words, with the CW level of EDGE_LEN 8 and of EDGE_LEN 14
    // alike, so that a frame sent with EDGE_LEN 14 from OFF starts from the
    // same level and is the reference for the frame after the write.
    level = draw(8000, 16000);
    for (int k = 0; k < 14; k++) begin
      int falling;
      int rising;
      falling = draw(-16000, 16000);
      rising = (k == 7 || k == 13) ? level : draw(-16000, 16000);
      if (k == 13)
        low = falling;
      edge_table_write(10 + k, falling, rising);
      edge_table_write(74 + k, draw(0, 16000), draw(0, 16000));
    end
    apb_write(A_EDGE, 32'h0000_0A0E);
    edge_session("FRAME_SYNC with EDGE_LEN 14 from OFF", -1, 32'h0, level, 1'b1, low);
    frame_ref_i = frame_i;
    frame_ref_q = frame_q;

    apb_write(A_EDGE, 32'h0000_0A08);
    write_at = draw(2700, 4500);
    note($sformatf("EDGE_LEN 8 to 14 at cycle %0d of CW, in the hold", write_at));
    edge_session("FRAME_SYNC after EDGE_LEN 8 to 14 in the hold", write_at, 32'h0000_0A0E, level, 1'b1, low);
    first = -1;
    off = 0;
    worst = 0;
    for (int n = 0; n < EDGE_FRAME_CYCLES; n++) begin
      if (frame_i[n] != frame_ref_i[n] || frame_q[n] != frame_ref_q[n]) begin
        if (first < 0)
          first = n;
        off++;
        if (frame_i[n] - frame_ref_i[n] > worst || frame_ref_i[n] - frame_i[n] > worst)
          worst = frame_i[n] > frame_ref_i[n] ? frame_i[n] - frame_ref_i[n] : frame_ref_i[n] - frame_i[n];
      end
    end
    if (first >= 0)
      fail($sformatf("frame after EDGE_LEN 8 to 14 in the CW hold: dac %0d %0d in cycle %0d after the accepting edge, %0d %0d with EDGE_LEN 14 from OFF (%0d samples differ, dac_i by up to %0d); the finished edge was resumed",
                     frame_i[first], frame_q[first], first + 1, frame_ref_i[first], frame_ref_q[first], off, worst));
    else
      note($sformatf("frame after EDGE_LEN 8 to 14 in the hold: %0d DAC samples as with EDGE_LEN 14 from OFF",
                     EDGE_FRAME_CYCLES));
  endtask

  // listen_restart: a listen that the carrier request cuts off must leave
  // nothing to the next one, whose ready slots come as after any listen
  task automatic restart_session(input string what, output int delay);
    int rise;
    int slot;
    apb_write(A_EVENTS, 32'h1F);
    carrier_on_aligned(rise);
    wait_ready((16 + 8) * 128 + 2000, slot);
    delay = slot < 0 ? -1 : slot - rise;
    if (slot < 0)
      fail($sformatf("%s: no ready slot after the listen", what));
    apb_check(A_EVENTS, 32'd1 << EV_LBT_CLEAR, {what, ": EVENTS"});
    carrier_down(what);
  endtask

  task automatic run_listen_restart();
    int window;
    int reference;
    int delay;
    int cut [3];
    int outputs;
    int rise;
    window = draw(1, 8);
    apb_write(A_CTRL, 32'h2);
    apb_write(A_CH_BASE, 32'h01F0_0000);
    apb_write(A_LISTEN, 32'(window));
    apb_write(A_THRESH, 32'hFFFF_FFFF);
    load_low_tables();

    restart_session("uninterrupted listen", reference);
    note($sformatf("LISTEN %0d: first ready slot %0d cycles after the carrier request", window, reference));

    // the request falls 0, 8 or a drawn 0 to 16 cycles past a multiple of
    // 128 after energy_start, which the scheduler pulses 10 cycles after it
    // sees the request
    cut[0] = 0;
    cut[1] = 8;
    cut[2] = draw(0, 16);
    for (int c = 0; c < 3; c++) begin
      outputs = draw(1, 15 + window);
      carrier_on_aligned(rise);
      wait_until(rise + 10 + 128 * outputs + cut[c]);
      ctl_carrier_on = 1'b0;
      wait_state(ST_OFF, 400, "listen cut off");
      restart_session("listen after a cut-off one", delay);
      if (delay != reference)
        fail($sformatf("cut-off listen moved the next one's done: first ready slot %0d cycles after the carrier request, %0d after an uninterrupted listen (cut %0d cycles past output %0d)",
                       delay, reference, cut[c], outputs));
    end
  endtask

  // energy_start: listens of one input read one ENERGY, whatever came
  // before energy_start. A clear listen ramps up, and the request falls
  // once done has passed. A busy one listens again, and the request falls
  // about 50 cycles into that listen, before its channel filter first runs.
  task automatic energy_session(input string what, input int window, input bit busy,
                                output logic [31:0] energy);
    int rise;
    logic [31:0] events;
    apb_write(A_EVENTS, 32'h1F);
    carrier_on_aligned(rise);
    pair_t0 = rise;
    wait_until(rise + (16 + window) * 128 + 100);
    ctl_carrier_on = 1'b0;
    apb_read(A_EVENTS, events);
    if (events[EV_LBT_CLEAR:EV_LBT_BUSY] !== (busy ? 2'b01 : 2'b10))
      fail($sformatf("%s: EVENTS %h, one %s listen expected", what, events, busy ? "busy" : "clear"));
    apb_read(A_ENERGY, energy);
    wait_state(ST_OFF, 8000, what);
  endtask

  task automatic run_energy_start();
    logic [31:0] energy [6];
    logic [31:0] other;
    logic [31:0] channel;
    int          window;
    real         fs;
    real         offset;
    real         level_db;
    fs = 1.0e9 / dsp_period_ns;
    window = draw(8, 31);
    channel = 32'(draw(32'h0100_0000, 32'h0600_0000));
    level_db = 14.0 + real'(draw(0, 190)) / 10.0;
    offset = real'(draw(-60, 60)) * 1.0e3;
    apb_write(A_CTRL, 32'h2);
    apb_write(A_HOP, 32'h0);
    apb_write(A_CH_BASE, channel);
    apb_write(A_CH_STEP, 32'h0);
    apb_write(A_LISTEN, 32'(window));
    apb_write(A_THRESH, 32'hFFFF_FFFF);
    load_low_tables();

    pair_amp = 8191.0 * $pow(10.0, -level_db / 20.0);
    pair_step[0] = 2.0 * PI * (real'(int'(channel)) / 4294967296.0 * fs + offset) / fs;
    pair_step[1] = pair_step[0] + 2.0 * PI * (draw(0, 1) == 1 ? 250.0e3 : -250.0e3) / fs;
    adc_mode = 5;
    note($sformatf("LISTEN %0d, CH_BASE %h, tone %0.1f dB below full scale %0.0f kHz from the channel",
                   window, channel, level_db, offset / 1.0e3));

    // listens 2 and 5 follow one on another channel
    for (int n = 0; n < 6; n++) begin
      if (n == 1 || n == 4) begin
        apb_write(A_CH_BASE, channel + 32'h0080_0000 * 32'(n));
        apb_write(A_THRESH, 32'h0);
        energy_session("listen on another channel", window, 1'b1, other);
        apb_write(A_CH_BASE, channel);
        apb_write(A_THRESH, 32'hFFFF_FFFF);
      end
      energy_session("listen", window, 1'b0, energy[n]);
      note($sformatf("listen %0d: ENERGY %0d", n + 1, energy[n]));
      if (energy[n] == 32'hFFFF_FFFF || energy[n] < 32'd1000)
        fail($sformatf("listen %0d: ENERGY %0d, out of the range this run needs", n + 1, energy[n]));
      if (n > 0 && energy[n] !== energy[0])
        fail($sformatf("listen %0d of the same input: ENERGY %0d, listen 1 read %0d; the result depends on what came before energy_start",
                       n + 1, energy[n], energy[0]));
    end
    adc_mode = 0;
  endtask

  // dwell_wake: the dwell running out in the wake time of a carrier-off
  // raises ctl_hop_pending on time, and no ready slot follows
  task automatic dwell_session(input string what, input int lead, input int due, input bit word,
                               output int hop_rise, output int first_slot);
    int rise;
    int slot;
    bit in_off;
    hop_rise = -1;
    first_slot = -1;
    carrier_on_aligned(rise);

    // ports until OFF, while the host polls STATE; the request falls lead
    // cycles before the edge that is due to raise ctl_hop_pending
    slot = -1;
    in_off = 1'b0;
    fork
      begin
        while (!in_off) begin
          if (lead > 0 && int'(cyc) == rise + due - lead - 1)
            ctl_carrier_on = 1'b0;
          if (word && int'(cyc) == rise + due - 1) begin
            ctl_cmd_data = 32'h2500_0015;
            ctl_cmd_valid = 1'b1;
          end
          @(negedge dsp_clk);
          if (hop_rise < 0 && ctl_hop_pending === 1'b1)
            hop_rise = int'(cyc) - rise;
          if (first_slot < 0 && ctl_cmd_ready === 1'b1)
            first_slot = int'(cyc) - rise;
          if (slot < 0 && ctl_cmd_ready === 1'b1 && ctl_cmd_valid)
            slot = int'(cyc) - rise;
          if (lead == 0 && hop_rise >= 0 && int'(cyc) == rise + hop_rise + 200)
            ctl_carrier_on = 1'b0;
        end
      end
      begin
        wait_dsp(400);
        wait_state(ST_OFF, 16000, what);
        in_off = 1'b1;
      end
    join
    ctl_cmd_valid = 1'b0;
    ctl_cmd_data = 32'd0;
    if (lead > 0) begin
      if (hop_rise != due)
        fail($sformatf("dwell run out in the wake time dropped: ctl_hop_pending %s, due at cycle %0d after the carrier request (%s)",
                       hop_rise < 0 ? "stayed low" : $sformatf("rose at cycle %0d", hop_rise), due, what));
      if (slot >= 0)
        fail($sformatf("ready slot after the dwell ran out in the wake time: DATA word taken at cycle %0d after the carrier request, %0d after the dwell's end (%s)",
                       slot, slot - due, what));
      if (ctl_hop_pending !== 1'b0)
        fail($sformatf("%s: ctl_hop_pending still high in OFF", what));
    end
  endtask

  task automatic run_dwell_wake();
    int dwell;
    int due;
    int hop_rise;
    int slot;
    int lead;
    string what;
    dwell = draw(1000, 1099);
    apb_write(A_CTRL, 32'h4);
    apb_write(A_CH_BASE, 32'h0800_0000);
    apb_write(A_CH_STEP, 32'h0010_0000);
    apb_write(A_HOP, 32'h3);
    apb_write(A_DWELL, 32'(dwell));
    for (int n = 0; n < 4; n++)
      apb_write(A_HOP_LIST + 14'(4 * n), 32'(5 + 9 * n));
    load_low_tables();

    // The dwell's end with the carrier held gives the cycle, counted from
    // the request, at which ctl_hop_pending is due. CW starts at most 31
    // cycles before its first ready slot.
    dwell_session("dwell run out in CW", 0, 0, 1'b0, due, slot);
    note($sformatf("DWELL %0d: ctl_hop_pending at cycle %0d after the carrier request, first ready slot at %0d",
                   dwell, due, slot));
    if (due < slot + dwell + 1 - 31 || due > slot + dwell + 1)
      fail($sformatf("ctl_hop_pending %0d cycles after the first ready slot, DWELL %0d", due - slot, dwell));

    // The request falls 1 to 40 cycles before the dwell's end. The word
    // raised in the cycle of that end goes with a lead of 2, so that the
    // wake time still holds a whole sample with its ready slot.
    for (int n = 0; n < 3; n++) begin
      lead = n == 0 ? 2 : draw(2, 39);
      what = $sformatf("request low %0d cycles before the dwell's end", lead);
      if (n == 0)
        what = {what, ", a word waiting"};
      dwell_session(what, lead, due, n == 0, hop_rise, slot);
    end
  endtask

  // hop_commit: HOP_EN cleared around the end of a hop's wake time. With p
  // the first cycle with ctl_hop_pending high and no frame, a CTRL write
  // whose new value is seen from cycle p + 40 or earlier (D5 at the edge
  // that starts that cycle) withdraws the hop, and ctl_hop_pending falls in
  // the next cycle. Seen from p + 41 on, the hop completes: with LBT_EN clear
  // ctl_hop_pending stays high until p + 50, where the retune and HOP_DONE
  // come, and no ready slot comes while it is high; with LBT_EN set it stays
  // high through the ramp down and the flush, and the carrier listens and
  // ramps up on the next entry. The write is timed from the bench's clocks:
  // the apb_clk edge that raises req and the dsp_clk edges after it.
  realtime apb_rise_t;
  always @(posedge apb_clk)
    apb_rise_t = $realtime;

  localparam real COMMIT_MARGIN_NS = 2.0;
  int commit_k [2];     // cycles from the carrier request to p, LBT_EN clear and set
  int commit_entry;     // hop list entry in use

  // The edge, counted as cyc counts, that is D5 of a write whose req rises
  // at the apb_clk edge t_req, from the dsp_clk fall t_fall of cycle c; and
  // the time from t_req to the nearer dsp_clk rise.
  function automatic int d5_edge(realtime t_req, realtime t_fall, int c, output real margin_ns);
    real rel;
    int  j;
    rel = real'(t_req - t_fall) + dsp_period_ns * 0.5;
    j = int'($floor(rel / dsp_period_ns));
    margin_ns = rel - real'(j) * dsp_period_ns;
    if (real'(j + 1) * dsp_period_ns - rel < margin_ns)
      margin_ns = real'(j + 1) * dsp_period_ns - rel;
    // D1 is the first dsp_clk rise after req rises, D5 four edges later
    return c + j + 1 + 4;
  endfunction

  task automatic commit_trial(input string what, input bit lbt, input int target, input bit word,
                              input logic [31:0] ctrl_after);
    int          rise;
    int          c0;
    realtime     t0;
    realtime     t_req;
    realtime     t_p;
    realtime     lo;
    realtime     hi;
    int          p;
    int          d5;
    int          fall;
    int          taken;
    int          limit;
    int          next;
    bit          found;
    bit          pending_slot;
    real         margin;
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] fcw;
    apb_write(A_CTRL, lbt ? 32'h6 : 32'h4);
    apb_write(A_EVENTS, 32'h1F);
    next = (commit_entry >= int'(sh_hop[5:0])) ? 0 : commit_entry + 1;

    // the request at a count that is a multiple of 256, chosen so that an
    // apb_clk rise lies in the wanted dsp_clk cycle, at least
    // COMMIT_MARGIN_NS from both of its edges
    @(negedge dsp_clk);
    t0 = $realtime;
    c0 = int'(cyc);
    rise = (c0 / 256 + 2) * 256;
    found = (target < 0);
    for (int n = 0; n < 64 && !found; n++) begin
      t_p = t0 + real'(rise + commit_k[lbt] - c0) * dsp_period_ns;
      // rise of the cycle that starts with D1, and the one before it
      hi = t_p + real'(target - 4) * dsp_period_ns - dsp_period_ns * 0.5 - COMMIT_MARGIN_NS;
      lo = hi - dsp_period_ns + 2.0 * COMMIT_MARGIN_NS;
      t_req = apb_rise_t + $ceil(real'(lo - apb_rise_t) / apb_period_ns) * apb_period_ns;
      if (t_req <= hi)
        found = 1'b1;
      else
        rise += 256;
    end
    if (!found) begin
      fail($sformatf("%s: no request time found for a write at p + %0d", what, target));
      return;
    end
    wait_until(rise);
    ctl_carrier_on = 1'b1;

    p = -1;
    fall = -1;
    taken = -1;
    pending_slot = 1'b0;
    limit = rise + 40000;
    fork
      begin
        if (target >= 0) begin
          // apb_xfer raises psel at the next apb_clk fall, and req rises
          // at the apb_clk rise t_req after it
          #(t_req - apb_period_ns - $realtime + 1.0);
          apb_write(A_CTRL, ctrl_after);
        end
        // with LBT_EN set, EVENTS cleared again, so that LBT_CLEAR tells
        // of a listen after the hop
        if (lbt) begin
          while (p < 0 || int'(cyc) <= p + 60)
            @(negedge dsp_clk);
          apb_write(A_EVENTS, 32'h1F);
        end
      end
      begin
        while (int'(cyc) < limit) begin
          @(negedge dsp_clk);
          if (p < 0 && ctl_hop_pending === 1'b1) begin
            p = int'(cyc);
            t_p = $realtime;
            limit = lbt ? p + 30000 : p + 400;
          end
          if (p >= 0 && fall < 0 && ctl_hop_pending !== 1'b1)
            fall = int'(cyc);
          if (ctl_hop_pending === 1'b1 && ctl_cmd_ready === 1'b1 && !pending_slot) begin
            pending_slot = 1'b1;
            fail($sformatf("%s: ready slot at p + %0d while ctl_hop_pending is high", what, int'(cyc) - p));
          end
          if (word && taken < 0 && ctl_cmd_valid && ctl_cmd_ready === 1'b1) begin
            taken = int'(cyc);
          end else if (taken >= 0) begin
            ctl_cmd_valid = 1'b0;
            ctl_cmd_data = 32'd0;
          end
          if (word && p >= 0 && taken < 0 && int'(cyc) == p + 1) begin
            ctl_cmd_data = 32'hA000_0000;
            ctl_cmd_valid = 1'b1;
          end
          if (lbt && fall >= 0)
            break;
        end
      end
    join
    ctl_cmd_valid = 1'b0;
    ctl_cmd_data = 32'd0;
    apb_read(A_STATUS, status);
    apb_read(A_EVENTS, events);
    apb_read(A_FCW, fcw);

    if (p < 0) begin
      fail($sformatf("%s: ctl_hop_pending did not rise", what));
    end else if (target < 0) begin
      commit_k[lbt] = p - rise;
      note($sformatf("%s: p at cycle %0d after the carrier request, ctl_hop_pending low from p + %0d",
                     what, commit_k[lbt], fall - p));
    end else begin
      if (p - rise != commit_k[lbt])
        note($sformatf("%s: p at cycle %0d after the carrier request, %0d in the first run", what, p - rise, commit_k[lbt]));
      d5 = d5_edge(t_req, t_p, p, margin);
      note($sformatf("%s: new CTRL seen from p + %0d (req %0.3f ns from a dsp_clk rise), ctl_hop_pending low from p + %0d",
                     what, d5 - p, margin, fall - p));
      if (d5 - p != target)
        fail($sformatf("%s: the write took effect at p + %0d, not at p + %0d as planned", what, d5 - p, target));
    end
    if (p < 0)
      ;
    else if (target >= 0 && d5 - p <= 40) begin
      // withdrawn
      if (fall != d5 + 1)
        fail($sformatf("%s: HOP_EN low from p + %0d: ctl_hop_pending low from p + %0d, expected p + %0d (withdrawn)",
                       what, d5 - p, fall - p, d5 + 1 - p));
      if (events[EV_HOP_DONE])
        fail($sformatf("%s: HOP_DONE set after a withdrawn hop", what));
      if (int'(status[13:8]) != int'(sh_hop_list[commit_entry][5:0]))
        fail($sformatf("%s: STATUS.CHANNEL %0d after a withdrawn hop, expected %0d", what, status[13:8],
                       sh_hop_list[commit_entry][5:0]));
      if (state_of(status) != ST_CW)
        fail($sformatf("%s: STATE %0d after a withdrawn hop, expected CW", what, state_of(status)));
    end else begin
      // completed
      if (!lbt && fall != p + 50)
        fail($sformatf("%s: ctl_hop_pending low from p + %0d, expected p + 50 with the retune",
                       what, fall < 0 ? -1 : fall - p));
      if (lbt && (fall < 0 || fall < p + 42 + 2576))
        fail($sformatf("%s: ctl_hop_pending low from p + %0d, before the end of the flush",
                       what, fall < 0 ? -1 : fall - p));
      if (lbt && !events[EV_LBT_CLEAR])
        fail($sformatf("%s: no listen completed after the hop", what));
      if (!events[EV_HOP_DONE])
        fail($sformatf("%s: HOP_DONE clear after the hop", what));
      if (int'(status[13:8]) != int'(sh_hop_list[next][5:0]))
        fail($sformatf("%s: STATUS.CHANNEL %0d after the hop, expected entry %0d's %0d", what, status[13:8],
                       next, sh_hop_list[next][5:0]));
      if (fcw != sh_ch_base + sh_hop_list[next][5:0] * sh_ch_step)
        fail($sformatf("%s: FCW %h after the hop, expected %h", what, fcw, sh_ch_base + sh_hop_list[next][5:0] * sh_ch_step));
      if (word && (taken < 0 || taken < p + 50))
        fail($sformatf("%s: the waiting word taken at p + %0d, expected after p + 50", what, taken < 0 ? -1 : taken - p));
      commit_entry = next;
    end
    ctl_carrier_on = 1'b0;
    wait_state(ST_OFF, 16000, what);
  endtask

  task automatic run_hop_commit();
    int listen;
    listen = draw(1, 4);
    commit_entry = 0;
    commit_k[0] = 0;
    commit_k[1] = 0;
    apb_write(A_CH_BASE, 32'h0800_0000);
    apb_write(A_CH_STEP, 32'h0010_0000);
    apb_write(A_HOP, 32'h3);
    apb_write(A_DWELL, 32'd1013);
    apb_write(A_LISTEN, 32'(listen));
    apb_write(A_THRESH, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++)
      apb_write(A_HOP_LIST + 14'(4 * n), 32'(7 + 11 * n));
    load_low_tables();
    adc_mode = 0;
    note($sformatf("LISTEN %0d", listen));

    commit_trial("LBT_EN clear, no write", 1'b0, -1, 1'b0, 32'h0);
    commit_trial("LBT_EN clear, HOP_EN low from p + 40", 1'b0, 40, 1'b0, 32'h0);
    commit_trial("LBT_EN clear, HOP_EN low from p + 41", 1'b0, 41, 1'b0, 32'h0);
    commit_trial("LBT_EN clear, HOP_EN low from p + 41, a word waiting", 1'b0, 41, 1'b1, 32'h0);
    // LBT_EN stays set, since it is taken at the end of the wake time
    commit_trial("LBT_EN set, no write", 1'b1, -1, 1'b0, 32'h2);
    commit_trial("LBT_EN set, HOP_EN low from p + 41", 1'b1, 41, 1'b0, 32'h2);
    commit_trial("LBT_EN set, HOP_EN low from p + 40", 1'b1, 40, 1'b0, 32'h2);
  endtask

  // The six single-rule runs one after another, for sign-off's limit of
  // twelve runs. A dsp reset between them returns every register to its
  // reset value, and each run loads the tables that it reads.
  task automatic run_rules();
    run_cw_fold_gain();
    dsp_reset_pulse();
    wait_dsp(16);
    run_edge_length();
    dsp_reset_pulse();
    wait_dsp(16);
    run_listen_restart();
    dsp_reset_pulse();
    wait_dsp(16);
    run_energy_start();
    dsp_reset_pulse();
    wait_dsp(16);
    run_dwell_wake();
    dsp_reset_pulse();
    wait_dsp(16);
    run_hop_commit();
  endtask

  // ---------------------------------------------------------------------
  initial begin
    errors = 0;
    reports = 0;
    cyc = 0;
    listen_count = 0;
    adc_count = 0;
    apb_abort = 1'b0;
    apb_falls = 0;
    loose_n = 0;
    pd_taps = 2;
    hook_phase = 1'b0;
    hook_cw = 1'b0;
    phase_flat_only = 1'b0;
    phase_check = 1'b0;
    adc_table_n = 0;
    cap_arm_t = -1;
    have_reference = 1'b0;
    shadow_reset();
    if (!$value$plusargs("dump=%d", dump_from))
      dump_from = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", draw_state))
      draw_state = 32'd34;
    if (!$value$plusargs("metal_revision=%h", metal_revision))
      metal_revision = 8'h00;
    id_value = {ID_FIXED, metal_revision};
    power_on();
    if (test_name != "tables")
      probe_taps();
    case (test_name)
      "workload": run_transmit("workload", 1'b1);
      "dsb25":    run_transmit("dsb25", 1'b1);
      "protocol": run_transmit("protocol", 1'b0);
      "lbt":      run_transmit("lbt", 1'b1);
      "cw":       run_cw();
      "hop":      run_hop();
      "listen":   run_listen();
      "tables":   run_tables();
      "resets":   run_resets();
      "lbt_last": run_lbt_last();
      "cw_fold_gain":   run_cw_fold_gain();
      "edge_length":    run_edge_length();
      "listen_restart": run_listen_restart();
      "energy_start":   run_energy_start();
      "dwell_wake":     run_dwell_wake();
      "hop_commit":     run_hop_commit();
      "rules":          run_rules();
      default:    fail({"unknown run ", test_name});
    endcase
    wait_dsp(16);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  end

endmodule
