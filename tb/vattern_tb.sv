`timescale 1ns/1ps

module vattern_tb;

  // PARAMETERS
  localparam int TAPS = 5;                    // must equal TAPS of vattern_lane
  localparam int LATENCY = 18;
  localparam int CHANNELS = 12;
  localparam int BUNCHES = 3564;
  localparam int BUFFER_DEPTH = 512;
  localparam int DERANDOMIZER_DEPTH = 16;
  localparam int L0_MIN = 6;
  localparam int L0_MAX = 517;
  localparam int RST_MIN_CYCLES = 16;
  localparam int PRESET_MIN_CYCLES = 4;
  localparam int COMMAND_QUIET_CYCLES = 16;
  localparam real PCLK_PERIOD = 40.0;
  localparam int RING = 4096;                 // crossings kept by the bench
  localparam int NEVER = 32'h3fff_ffff;
  localparam int MAX_ERRORS = 12;

  // REGISTER OFFSETS
  localparam logic [11:0] CONTROL         = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] L0_LATENCY      = 12'h008;
  localparam logic [11:0] STROBE_ERRORS   = 12'h00C;
  localparam logic [11:0] DROPPED_ACCEPTS = 12'h010;
  localparam logic [11:0] EVENT_NUMBER    = 12'h014;
  localparam logic [11:0] BUNCH_NUMBER    = 12'h018;
  localparam logic [11:0] COEF_ADDRESS    = 12'h020;
  localparam logic [11:0] COEF_WDATA_LO   = 12'h024;
  localparam logic [11:0] COEF_WDATA_HI   = 12'h028;
  localparam logic [11:0] COEF_COMMAND    = 12'h02C;
  localparam logic [11:0] COEF_RDATA_LO   = 12'h030;
  localparam logic [11:0] COEF_RDATA_HI   = 12'h034;

  // RUN BIT OF A CROSSING
  localparam byte RUN_0 = 0;
  localparam byte RUN_1 = 1;
  localparam byte RUN_PENDING = 2;            // RUN was being written when the crossing was captured
  localparam byte RUN_EITHER = 3;             // both run bits give the same energies and history

  // DUT
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [143:0] adc_sample = '0;
  logic [11:0]  adc_gain = '0;
  logic         ttc_strobe = 1'b0;
  logic         ttc_l0a = 1'b0;
  logic         ttc_bcr = 1'b0;
  logic         ttc_ecr = 1'b0;
  wire  [63:0]  eng_data;
  wire          eng_sof;
  wire          eng_valid;
  wire  [63:0]  ro_data;
  wire          ro_valid;
  logic         ro_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  wire          ro_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  vattern_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .adc_sample  (adc_sample),
    .adc_gain    (adc_gain),
    .ttc_strobe  (ttc_strobe),
    .ttc_l0a     (ttc_l0a),
    .ttc_bcr     (ttc_bcr),
    .ttc_ecr     (ttc_ecr),
    .eng_data    (eng_data),
    .eng_sof     (eng_sof),
    .eng_valid   (eng_valid),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_ready    (ro_ready),
    .ro_last     (ro_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string       test_name = "workload";
  int          seed = 1;
  real         clk_period = 8.316;
  real         pclk_offset = 0.0;
  int          errors = 0;
  string       first_error = "";
  int          cycle = 0;                   // rising clk edges so far
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endtask

  function automatic int ring(int crossing);
    return crossing & (RING - 1);
  endfunction

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  // SETTINGS AS THE BENCH KNOWS THEM
  typedef struct {
    realtime start;
    realtime finish;
    bit      done;
    bit      old_run;
    bit      new_run;
  } run_window_t;

  run_window_t run_windows[$];
  bit          run_value = 0;
  int          l0_value = 6;
  bit          l0_changing = 0;
  logic [31:0] coef_address_copy = '0;
  logic [31:0] wdata_lo_copy = '0;
  logic [31:0] wdata_hi_copy = '0;

  // SHADOW MEMORY
  logic [63:0] shadow[int];                 // lane SRAM words by {lane, target, address}
  logic [4:0]  phase_bin_shadow[4][3];
  logic [11:0] gain_shadow[4][3][2];

  function automatic int shadow_key(int lane, int target, int address);
    return (lane << 10) | (target << 8) | address;
  endfunction

  function automatic void reset_lane_registers();
    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 3; slot++) begin
        phase_bin_shadow[lane][slot] = '0;
        gain_shadow[lane][slot][0] = 12'd64;
        gain_shadow[lane][slot][1] = 12'd64;
      end
  endfunction

  function automatic logic [63:0] lane_register(int lane, int address);
    if (address < 3)
      return 64'(phase_bin_shadow[lane][address]);
    if (address >= 4 && address < 10)
      return 64'(gain_shadow[lane][(address - 4) / 2][(address - 4) % 2]);
    return '0;
  endfunction

  function automatic void shadow_write(int lane, int target, int address, logic [63:0] data);
    if (target != 3)
      shadow[shadow_key(lane, target, address)] = data;
    else if (address < 3)
      phase_bin_shadow[lane][address] = data[4:0];
    else if (address >= 4 && address < 10)
      gain_shadow[lane][(address - 4) / 2][(address - 4) % 2] = data[11:0];
  endfunction

  function automatic int datapath_address(int lane, int slot, int gain);
    return (slot << 6) | (gain << 5) | int'(phase_bin_shadow[lane][slot]);
  endfunction

  // CROSSING RECORDS
  int          crossing_count = -1;         // newest crossing
  int          epoch = 0;                   // rst_n pulses so far
  int          epoch_first = 0;             // first crossing since the last rst_n
  int          next_compute = 0;
  int          cr_edge[RING];               // edge that loads channel 0 into the west input register
  realtime     cr_time[RING];               // edge that opens phase 0
  int          cr_length[RING];
  int          cr_epoch[RING];
  bit          cr_error[RING];
  bit          cr_fault[RING];              // began with a strobe error, the lock aside
  int          cr_bunch[RING];
  int          cr_vector[RING];
  byte         cr_run[RING];
  bit          cr_computed[RING];
  bit          cr_valid[RING];              // eng_valid as seen
  logic [12:0] cr_field[RING][CHANNELS];
  logic [15:0] cr_energy[RING][CHANNELS];
  logic [63:0] cr_word[RING][3];
  bit          cr_seen[RING][3];

  bit          obs_active[64];
  int          obs_crossing[64];
  int          obs_slot[64];

  // SCOREBOARD
  longint      x_history[CHANNELS][TAPS];
  longint      energy_1[CHANNELS];
  longint      energy_2[CHANNELS];
  int          fir_high_count = 0;
  int          fir_low_count = 0;

  function automatic longint saturate(longint value, int width);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic void clear_history();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < TAPS; k++)
        x_history[c][k] = 0;
      energy_1[c] = 0;
      energy_2[c] = 0;
    end
  endfunction

  function automatic bit history_is_zero();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < TAPS; k++)
        if (x_history[c][k] != 0)
          return 0;
      if (energy_1[c] != 0 || energy_2[c] != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic logic [63:0] word_of(int lane, int target, int address);
    int key = shadow_key(lane, target, address);
    if (!shadow.exists(key)) begin
      error($sformatf("bench: lane %0d target %0d address %0d used before it was written", lane, target, address));
      shadow[key] = '0;
    end
    return shadow[key];
  endfunction

  function automatic logic [15:0] channel_step(int c, logic [12:0] field);
    int          lane = c / 3;
    int          slot = c % 3;
    int          gain = int'(field[12]);
    int          address = datapath_address(lane, slot, gain);
    logic [127:0] taps_word = {word_of(lane, 1, address), word_of(lane, 0, address)};
    logic [63:0] coefficient_word = word_of(lane, 2, address);
    longint      a1 = longint'($signed(coefficient_word[31:16]));
    longint      a2 = longint'($signed(coefficient_word[47:32]));
    longint      difference = longint'(field[11:0]) - longint'(coefficient_word[11:0]);
    longint      scaled = saturate((difference * longint'(gain_shadow[lane][slot][gain]) + 32) >>> 6, 18);
    longint      sum = 0;
    longint      fir;
    longint      unfolded;

    for (int k = TAPS - 1; k > 0; k--)
      x_history[c][k] = x_history[c][k - 1];
    x_history[c][0] = scaled;
    for (int k = 0; k < TAPS; k++)
      sum += longint'($signed(taps_word[14 * k +: 14])) * x_history[c][k];
    fir = saturate((sum + 2048) >>> 12, 20);
    fir_high_count += (fir == 524287);
    fir_low_count += (fir == -524288);
    unfolded = saturate(fir - ((a1 * energy_1[c] + a2 * energy_2[c] + 8192) >>> 14), 16);
    energy_2[c] = energy_1[c];
    energy_1[c] = unfolded;
    return unfolded[15:0];
  endfunction

  function automatic void compute_crossing(int crossing, byte state);
    int s = ring(crossing);
    if (state == RUN_0) begin
      clear_history();
      for (int c = 0; c < CHANNELS; c++)
        cr_energy[s][c] = '0;
    end else begin
      for (int slot = 0; slot < cr_length[s]; slot++)
        for (int lane = 0; lane < 4; lane++)
          cr_energy[s][3 * lane + slot] = channel_step(3 * lane + slot, cr_field[s][3 * lane + slot]);
    end
    cr_run[s] = state;
    cr_computed[s] = 1;
  endfunction

  function automatic logic [63:0] expected_word(int crossing, int slot);
    int s = ring(crossing);
    return {cr_energy[s][9 + slot], cr_energy[s][6 + slot], cr_energy[s][3 + slot], cr_energy[s][slot]};
  endfunction

  // Run bit from the time of phase 0 against the CONTROL writes
  function automatic byte run_state(int crossing);
    int s = ring(crossing);
    bit value = 0;
    if (cr_error[s])
      return RUN_0;
    foreach (run_windows[i]) begin
      if (cr_time[s] < run_windows[i].start)
        break;
      if (run_windows[i].done && cr_time[s] >= run_windows[i].finish + 2.0 * clk_period)
        value = run_windows[i].new_run;
      else if (run_windows[i].old_run == run_windows[i].new_run)
        value = run_windows[i].old_run;
      else
        return RUN_PENDING;
    end
    return byte'(value);
  endfunction

  function automatic void compute_crossings();
    while (next_compute < crossing_count) begin
      int  s = ring(next_compute);
      byte state;
      if (next_compute < epoch_first || cr_epoch[s] != epoch || cr_computed[s]) begin
        next_compute++;
        continue;
      end
      state = run_state(next_compute);
      if (state == RUN_PENDING)
        break;
      compute_crossing(next_compute, state);
      next_compute++;
    end
  endfunction

  // A crossing captured while RUN was written takes the run bit that its energies show
  function automatic void resolve_run(int crossing);
    int          s = ring(crossing);
    byte         state = run_state(crossing);
    logic [63:0] with_run;
    bit          neutral;
    longint      saved_x[CHANNELS][TAPS];
    longint      saved_1[CHANNELS];
    longint      saved_2[CHANNELS];

    if (state == RUN_PENDING) begin
      saved_x = x_history;
      saved_1 = energy_1;
      saved_2 = energy_2;
      neutral = history_is_zero();
      compute_crossing(crossing, RUN_1);
      with_run = expected_word(crossing, 0);
      neutral = neutral && history_is_zero();
      x_history = saved_x;
      energy_1 = saved_1;
      energy_2 = saved_2;
      cr_computed[s] = 0;
      if (neutral)
        state = RUN_EITHER;
      else if (eng_data == with_run && with_run != 0)
        state = RUN_1;
      else if (eng_data == 0)
        state = RUN_0;
      else begin
        error($sformatf("crossing %0d: energies fit neither run bit (word 0 %h, with run %h)",
                        crossing, eng_data, with_run));
        state = RUN_1;
      end
    end
    compute_crossing(crossing, state);
    if (next_compute == crossing)
      next_compute++;
  endfunction

  // 0 or 1, or 2 while a run bit in the window is still open
  function automatic int expected_valid(int crossing);
    bit open = 0;
    if (cr_length[ring(crossing)] < 3)
      return short_frames_invalid ? 0 : 2;
    for (int k = crossing - TAPS + 1; k <= crossing; k++) begin
      int s = ring(k);
      if (k < epoch_first || !cr_computed[s] || cr_run[s] == RUN_0)
        return 0;
      if (cr_run[s] == RUN_EITHER)
        open = 1;
    end
    return open ? 2 : 1;
  endfunction

  // WORKLOAD VECTORS
  logic [79:0]  vector_coefficients[0:1023];
  logic [159:0] vector_stimulus[0:4095];
  logic [191:0] vector_energies[0:4095];
  logic [255:0] vector_frames[0:1023];
  logic [31:0]  vector_settings[0:7];
  bit           vectors_loaded = 0;

  // READOUT RECORDS
  typedef struct {
    int crossing;
    int event_number;
    int latency;
    int vector_frame;
  } accept_t;

  typedef struct {
    int load_edge;
    bit drop;
    int event_number;
  } header_t;

  accept_t     accepts[$];
  header_t     headers[$];
  int          dropped_edges[$];
  accept_t     frame;
  bit          frame_open = 0;
  int          ro_word = 0;
  logic [63:0] frame_header;
  logic [63:0] frame_data[3];
  int          frame_edges[3];
  int          frame_header_edge;
  int          kept_header_edges[$];
  int          kept_done_edges[$];
  int          dropped_count = 0;
  int          frames_received = 0;
  int          event_count = 0;
  int          vector_frames_pushed = 0;
  int          buffer_base = -1;
  int          last_ready_low_edge = 0;
  bit          ro_previous_valid = 0;
  bit          ro_previous_ready = 0;
  bit          ro_previous_last = 0;
  logic [63:0] ro_previous_data = '0;
  int          drop_flags_seen = 0;
  int          header_load_edge = 0;
  bit          header_showing = 0;
  int          drop_window_start = 0;
  bit          short_frames_invalid = 0;
  int          overwritten_seen = 0;
  int          invalid_seen = 0;
  int          clean_frames = 0;
  int          watched_events[$];           // accepts whose target lies before a strobe fault
  int          watched_frames = 0;
  int          watched_invalid = 0;

  // PHASE MODEL AND RESET TRACKING
  bit          clk_in_reset = 1;
  bit          reset_seen = 0;
  int          reset_edge = NEVER;
  int          release_edge = -100;
  bit          outputs_unchecked = 0;     // from scan_en rising until both resets
  bit          locked = 0;
  int          phase = 0;
  int          last_strobe_edge = 0;
  int          strobe_errors_expected = 0;
  bit          strobe_sampled = 0;
  bit          l0a_sampled = 0;
  bit          bcr_sampled = 0;
  bit          ecr_sampled = 0;
  realtime     previous_edge_time = 0;

  // STIMULUS CONTROL
  typedef struct {
    int gap;
    bit l0a;
    bit bcr;
    bit ecr;
  } strobe_plan_t;

  strobe_plan_t strobe_plan[$];
  bit          strobes_on = 1;
  int          strobe_countdown = 0;
  bit          present_due = 0;
  int          since_present = 0;
  int          present_vector = -1;
  bit          vector_request = 0;
  bit          vector_mode = 0;
  int          vector_next = 0;
  int          vector_count = 0;
  int          accept_permille = 0;
  int          accept_burst = 0;
  bit          accepts_blocked = 0;
  bit          bcr_request = 0;
  bit          ecr_request = 0;
  int          ro_ready_permille = 1000;

  // MEASUREMENTS
  bit          measure = 0;
  int          dut_word = 3;
  int          latency_low[CHANNELS];
  int          latency_high[CHANNELS];
  int          latency_count[CHANNELS];
  int          window_length = 3000;
  int          window_start = -1;
  int          window_cycles = 0;
  int          window_words = 0;

  // CLK DOMAIN
  always @(posedge clk) begin
    cycle++;
    track_reset();
    model_phase();
    compute_crossings();
    check_energies();
    check_readout();
    drive_inputs();
    previous_edge_time = $realtime;
    if (errors > MAX_ERRORS)
      finish_run();
  end

  function automatic void forget_clk_state();
    epoch++;
    locked = 0;
    next_compute = crossing_count + 1;
    epoch_first = crossing_count + 1;
    for (int i = 0; i < 64; i++)
      obs_active[i] = 0;
    accepts.delete();
    frame_open = 0;
    ro_word = 0;
    kept_header_edges.delete();
    kept_done_edges.delete();
    headers.delete();
    dropped_edges.delete();
    header_showing = 0;
    drop_window_start = cycle;
    dropped_count = 0;
    event_count = 0;
    strobe_errors_expected = 0;
    buffer_base = -1;
    run_windows.delete();
    run_value = 0;
    l0_value = 6;
    coef_address_copy = '0;
    wdata_lo_copy = '0;
    wdata_hi_copy = '0;
    reset_lane_registers();
    clear_history();
    ro_previous_valid = 0;
  endfunction

  function automatic void track_reset();
    if (!reset_seen && rst_n)
      return;
    reset_seen = 1;
    if (!rst_n) begin
      if (!clk_in_reset) begin
        clk_in_reset = 1;
        reset_edge = cycle;
        forget_clk_state();
      end
    end else if (clk_in_reset) begin
      clk_in_reset = 0;
      release_edge = cycle;
    end
  endfunction

  function automatic void open_crossing(bit strobe_error, bit first, bit l0a, bit bcr, bit ecr);
    int previous = crossing_count;
    int s;
    crossing_count++;
    s = ring(crossing_count);
    cr_edge[s] = cycle;
    cr_time[s] = previous_edge_time;
    cr_length[s] = 0;
    cr_epoch[s] = epoch;
    cr_error[s] = strobe_error || first;
    cr_fault[s] = strobe_error;
    cr_vector[s] = present_vector;
    cr_run[s] = RUN_PENDING;
    cr_computed[s] = 0;
    cr_valid[s] = 0;
    for (int j = 0; j < 3; j++)
      cr_seen[s][j] = 0;
    for (int c = 0; c < CHANNELS; c++)
      cr_field[s][c] = (previous >= epoch_first) ? cr_field[ring(previous)][c] : '0;
    if (strobe_error)
      strobe_errors_expected++;

    if (bcr)
      cr_bunch[s] = 0;
    else if (previous >= epoch_first && cr_bunch[ring(previous)] >= 0)
      cr_bunch[s] = (cr_bunch[ring(previous)] + 1) % BUNCHES;
    else
      cr_bunch[s] = -1;

    if (ecr)
      event_count = 0;
    if (l0a) begin
      accept_t accept;
      accept.crossing = crossing_count;
      accept.event_number = event_count;
      accept.latency = l0_value;
      accept.vector_frame = -1;
      if (present_vector >= 0) begin
        accept.vector_frame = vector_frames_pushed;
        vector_frames_pushed++;
      end
      accepts.push_back(accept);
      event_count = (event_count + 1) & 32'hff_ffff;
    end
  endfunction

  function automatic void model_phase();
    bit registered_strobe = strobe_sampled;
    bit registered_l0a = l0a_sampled;
    bit registered_bcr = bcr_sampled;
    bit registered_ecr = ecr_sampled;
    bit starts;
    bit strobe_error = 0;
    bit first = 0;
    int s;

    strobe_sampled = ttc_strobe;
    l0a_sampled = ttc_l0a;
    bcr_sampled = ttc_bcr;
    ecr_sampled = ttc_ecr;
    if (clk_in_reset || cycle < release_edge + 4)
      return;

    if (!locked) begin
      if (!registered_strobe)
        return;
      locked = 1;
      starts = 1;
      first = 1;
      last_strobe_edge = cycle;
    end else if (registered_strobe) begin
      strobe_error = (cycle - last_strobe_edge != 3);
      last_strobe_edge = cycle;
      starts = 1;
    end else
      starts = (phase == 2);
    phase = starts ? 0 : phase + 1;
    if (starts)
      open_crossing(strobe_error, first, registered_l0a, registered_bcr, registered_ecr);

    // Capture and schedule the word
    s = ring(crossing_count);
    for (int lane = 0; lane < 4; lane++) begin
      int c = 3 * lane + phase;
      cr_field[s][c] = {adc_gain[c], adc_sample[12 * c +: 12]};
    end
    cr_length[s] = phase + 1;
    obs_active[(cycle + LATENCY + 1) % 64] = 1;
    obs_crossing[(cycle + LATENCY + 1) % 64] = crossing_count;
    obs_slot[(cycle + LATENCY + 1) % 64] = phase;
  endfunction

  // ENERGY STREAM
  function automatic void report_mismatch(int crossing, int slot, logic [63:0] expected);
    for (int lane = 0; lane < 4; lane++)
      if (eng_data[16 * lane +: 16] !== expected[16 * lane +: 16])
        error($sformatf("crossing %0d channel %0d: energy %0d, expected %0d", crossing, 3 * lane + slot,
                        $signed(eng_data[16 * lane +: 16]), $signed(expected[16 * lane +: 16])));
  endfunction

  function automatic void measure_latency();
    if (!measure || !eng_valid || dut_word > 2)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      int c = 3 * lane + dut_word;
      int hits = 0;
      int found = -1;
      for (int back = 0; back < 12; back++) begin
        int k = crossing_count - back;
        int s = ring(k);
        if (k < epoch_first)
          break;
        if (!cr_computed[s] || cr_run[s] != RUN_1 || cr_length[s] != 3)
          continue;
        if (cr_energy[s][c] == eng_data[16 * lane +: 16]) begin
          hits++;
          found = k;
        end
      end
      if (hits == 1) begin
        int latency = (cycle - 1) - (cr_edge[ring(found)] + dut_word);
        if (latency_count[c] == 0 || latency < latency_low[c])
          latency_low[c] = latency;
        if (latency_count[c] == 0 || latency > latency_high[c])
          latency_high[c] = latency;
        latency_count[c]++;
      end
    end
  endfunction

  function automatic void check_word(int crossing, int slot);
    int          s = ring(crossing);
    logic [63:0] expected;
    int          valid_expected;

    if (eng_sof !== (slot == 0))
      error($sformatf("crossing %0d word %0d: eng_sof %b", crossing, slot, eng_sof));
    if (slot == 0 && !cr_computed[s])
      resolve_run(crossing);
    if (!cr_computed[s]) begin
      error($sformatf("bench: crossing %0d not computed", crossing));
      return;
    end

    expected = expected_word(crossing, slot);
    if (eng_data !== expected)
      report_mismatch(crossing, slot, expected);
    if (cr_vector[s] >= 0 && vectors_loaded && vector_energies[cr_vector[s]][64 * slot +: 64] !== expected)
      error($sformatf("bench: scoreboard and model differ on vector crossing %0d", cr_vector[s]));

    if (slot == 0) begin
      valid_expected = expected_valid(crossing);
      if (valid_expected == 2) begin
        if (eng_valid === 1'b1)
          for (int k = crossing - TAPS + 1; k <= crossing; k++)
            if (cr_run[ring(k)] == RUN_EITHER)
              cr_run[ring(k)] = RUN_1;
      end else if (eng_valid !== valid_expected[0])
        error($sformatf("crossing %0d: eng_valid %b, expected %0d (TAPS %0d)", crossing, eng_valid,
                        valid_expected, TAPS));
      cr_valid[s] = eng_valid;
    end else if (eng_valid !== cr_valid[s])
      error($sformatf("crossing %0d word %0d: eng_valid changed within the crossing", crossing, slot));
    cr_word[s][slot] = eng_data;
    cr_seen[s][slot] = 1;
  endfunction

  function automatic void check_energies();
    int i = cycle % 64;
    if (!reset_seen || outputs_unchecked)
      return;
    if (eng_sof)
      dut_word = 0;
    else if (dut_word < 3)
      dut_word++;

    if (obs_active[i]) begin
      obs_active[i] = 0;
      check_word(obs_crossing[i], obs_slot[i]);
      measure_latency();
    end else if (clk_in_reset) begin
      if (cycle >= reset_edge + 3 && (eng_valid !== 1'b0 || eng_sof !== 1'b0))
        error("eng_valid or eng_sof high during rst_n");
    end else if (cycle > reset_edge + 3) begin
      if (eng_valid !== 1'b0)
        error("eng_valid high with no run crossing in the pipeline");
      if (eng_data !== '0)
        error($sformatf("eng_data %h while no crossing has its run bit set", eng_data));
    end

    // Throughput over whole crossings
    if (measure && window_start < 0 && eng_sof && eng_valid)
      window_start = cycle;
    if (window_start >= 0 && cycle < window_start + window_length) begin
      window_cycles++;
      if (eng_valid)
        window_words++;
    end
  endfunction

  // READOUT STREAM
  function automatic void check_dropped(accept_t accept);
    int accept_edge = cr_edge[ring(accept.crossing)];
    int possible = 0;
    foreach (kept_done_edges[i])
      if (kept_done_edges[i] >= accept_edge - 2)
        possible++;
    if (possible < DERANDOMIZER_DEPTH)
      error($sformatf("accept of crossing %0d (event %0d) dropped with at most %0d entries in use",
                      accept.crossing, accept.event_number, possible));
  endfunction

  function automatic void check_kept(accept_t accept);
    int accept_edge = cr_edge[ring(accept.crossing)];
    int certain = 0;
    foreach (kept_header_edges[i])
      if (kept_header_edges[i] >= accept_edge + 3)
        certain++;
    if (certain >= DERANDOMIZER_DEPTH)
      error($sformatf("accept of crossing %0d kept with %0d entries in use", accept.crossing, certain));
  endfunction

  function automatic void receive_header();
    int event_number = int'(ro_data[47:24]);
    bit found = 0;

    frame_header = ro_data;
    frame_header_edge = cycle;
    if (ro_data[60:48] != 0 || ro_data[11:9] != 0)
      error($sformatf("header %h: reserved bits set", ro_data));
    foreach (accepts[i])
      if (accepts[i].event_number == event_number) begin
        found = 1;
        break;
      end
    if (!found) begin
      error($sformatf("header %h hits no accept (event %0d)", ro_data, event_number));
      frame_open = 0;
      return;
    end
    while (accepts[0].event_number != event_number) begin
      check_dropped(accepts[0]);
      dropped_edges.push_back(cr_edge[ring(accepts[0].crossing)]);
      void'(accepts.pop_front());
      dropped_count++;
    end
    frame = accepts.pop_front();
    check_kept(frame);
    begin
      header_t header;
      header.load_edge = header_load_edge;
      header.drop = ro_data[63];
      header.event_number = event_number;
      headers.push_back(header);
    end
    header_showing = 0;
    frame_open = 1;
  endfunction

  function automatic bit fault_between(int first, int last);
    for (int k = first; k <= last; k++)
      if (cr_fault[ring(k)])
        return 1;
    return 0;
  endfunction

  function automatic void close_frame();
    int          crossing = frame.crossing;
    int          target = crossing - frame.latency;
    int          accept_edge = cr_edge[ring(crossing)];
    int          s_target = ring(target);
    bit          drop = frame_header[63];
    bit          overwritten = frame_header[62];
    bit          invalid = frame_header[61];
    int          bunch = int'(frame_header[23:12]);
    int          address = int'(frame_header[8:0]);
    bit          target_known = target >= epoch_first;
    int          invalid_expected;
    int          overwritten_expected;
    int          rewrite[3];
    bit          no_wait;

    if (cr_bunch[ring(crossing)] >= 0 && bunch != cr_bunch[ring(crossing)])
      error($sformatf("event %0d: bunch %0d, expected %0d", frame.event_number, bunch, cr_bunch[ring(crossing)]));

    // Invalid target
    if (!target_known || !cr_valid[s_target] || fault_between(target + 1, crossing))
      invalid_expected = 1;
    else begin
      int restart = 0;
      bit seen_stop = 0;
      for (int k = target + 1; k <= crossing; k++) begin
        int s = ring(k);
        if (!cr_computed[s]) begin
          restart = 2;
          break;
        end
        if (cr_run[s] == RUN_0)
          seen_stop = 1;
        else if (seen_stop)
          restart = 1;
      end
      invalid_expected = restart;
    end
    if (invalid_expected != 2 && invalid !== invalid_expected[0])
      error($sformatf("event %0d: invalid-target flag %b, expected %0d (target %0d, accept %0d)",
                      frame.event_number, invalid, invalid_expected, target, crossing));
    for (int i = 0; i < watched_events.size(); i++)
      if (watched_events[i] == frame.event_number) begin
        watched_events.delete(i);
        watched_frames++;
        watched_invalid += (invalid === 1'b1);
        break;
      end

    // Overwritten target
    for (int j = 0; j < 3; j++) begin
      int later = target + BUFFER_DEPTH;
      rewrite[j] = NEVER;
      if (target_known && later <= crossing_count && cr_epoch[ring(later)] == epoch)
        rewrite[j] = cr_edge[ring(later)] + LATENCY + 2 + j;
    end
    no_wait = (kept_done_edges.size() == 0 || kept_done_edges[$] < accept_edge) && last_ready_low_edge < accept_edge;
    if (!target_known)
      overwritten_expected = 2;
    else if (no_wait) begin
      overwritten_expected = 0;
      for (int j = 0; j < 3; j++)
        if (rewrite[j] < accept_edge + 4 + j)
          overwritten_expected = 1;
    end else begin
      int earliest = accept_edge + 1;
      if (kept_done_edges.size() >= 2 && kept_done_edges[kept_done_edges.size() - 2] > earliest)
        earliest = kept_done_edges[kept_done_edges.size() - 2];
      overwritten_expected = 2;
      if (frame_edges[0] <= rewrite[0] && frame_edges[1] <= rewrite[1] && frame_edges[2] <= rewrite[2])
        overwritten_expected = 0;
      else if (earliest > rewrite[0])
        overwritten_expected = 1;
    end
    if (overwritten_expected != 2 && overwritten !== overwritten_expected[0])
      error($sformatf("event %0d: overwritten flag %b, expected %0d", frame.event_number, overwritten,
                      overwritten_expected));

    // Energy words
    if (target_known && !overwritten)
      for (int j = 0; j < cr_length[s_target]; j++) begin
        if (!cr_seen[s_target][j])
          error($sformatf("event %0d: target crossing %0d word %0d never left on eng_data",
                          frame.event_number, target, j));
        else if (frame_data[j] !== cr_word[s_target][j])
          error($sformatf("event %0d: word %0d %h, crossing %0d sent %h", frame.event_number, j,
                          frame_data[j], target, cr_word[s_target][j]));
      end

    // Buffer address
    if (target_known) begin
      int base = modulo(address - target, BUFFER_DEPTH);
      if (buffer_base < 0)
        buffer_base = base;
      else if (base != buffer_base)
        error($sformatf("event %0d: buffer address %0d, expected %0d", frame.event_number, address,
                        modulo(buffer_base + target, BUFFER_DEPTH)));
    end

    // Model frame
    if (frame.vector_frame >= 0 && vectors_loaded) begin
      logic [255:0] model = vector_frames[frame.vector_frame];
      if (frame_header[63:9] !== model[63:9])
        error($sformatf("event %0d: header %h, model %h", frame.event_number, frame_header, model[63:0]));
      for (int j = 0; j < 3; j++)
        if (frame_data[j] !== model[64 * (j + 1) +: 64])
          error($sformatf("event %0d: word %0d %h, model %h", frame.event_number, j, frame_data[j],
                          model[64 * (j + 1) +: 64]));
    end

    kept_header_edges.push_back(frame_header_edge);
    kept_done_edges.push_back(cycle);
    if (kept_done_edges.size() > 48) begin
      void'(kept_header_edges.pop_front());
      void'(kept_done_edges.pop_front());
    end
    frames_received++;
    drop_flags_seen += drop;
    overwritten_seen += overwritten;
    invalid_seen += invalid;
    clean_frames += (!drop && !overwritten && !invalid);
    frame_open = 0;
  endfunction

  function automatic void check_readout();
    if (!reset_seen || outputs_unchecked)
      return;
    if (!ro_ready)
      last_ready_low_edge = cycle;
    if (clk_in_reset) begin
      if (cycle >= reset_edge + 3 && ro_valid !== 1'b0)
        error("ro_valid high during rst_n");
      ro_previous_valid = 0;
      return;
    end

    if (ro_previous_valid && !ro_previous_ready) begin
      if (ro_valid !== 1'b1)
        error("ro_valid fell while ro_ready was low");
      else if (ro_data !== ro_previous_data || ro_last !== ro_previous_last)
        error("ro_data or ro_last changed while ro_ready was low");
    end

    if (ro_valid && ro_word == 0 && !header_showing) begin
      header_showing = 1;
      header_load_edge = cycle - 1;
    end
    if (ro_valid && ro_ready) begin
      if (ro_word == 0)
        receive_header();
      else begin
        frame_data[ro_word - 1] = ro_data;
        frame_edges[ro_word - 1] = cycle;
      end
      if (ro_last !== (ro_word == 3))
        error($sformatf("ro_last %b on word %0d of a frame", ro_last, ro_word));
      if (ro_word == 3) begin
        if (frame_open)
          close_frame();
        ro_word = 0;
      end else
        ro_word++;
    end
    ro_previous_valid = ro_valid;
    ro_previous_ready = ro_ready;
    ro_previous_data = ro_data;
    ro_previous_last = ro_last;
  endfunction

  // STIMULUS
  function automatic void present_samples();
    if (vector_mode) begin
      logic [159:0] line = vector_stimulus[vector_next];
      adc_sample <= line[143:0];
      adc_gain <= line[155:144];
      present_vector = vector_next;
      vector_next++;
      if (vector_next >= vector_count)
        vector_mode = 0;
    end else begin
      logic [159:0] noise = {random32(), random32(), random32(), random32(), random32()};
      adc_sample <= noise[143:0];
      adc_gain <= noise[155:144];
      present_vector = -1;
    end
  endfunction

  function automatic void drive_inputs();
    bit strobe = 0;
    bit l0a = 0;
    bit bcr = 0;
    bit ecr = 0;
    bit accepts_allowed = !clk_in_reset && cycle >= release_edge + 3 && !accepts_blocked && !l0_changing;

    if (present_due || since_present == 2) begin
      present_samples();
      present_due = 0;
      since_present = 0;
    end else
      since_present++;

    if (strobes_on && strobe_countdown <= 0) begin
      int gap = 3;
      strobe = 1;
      if (vector_request) begin
        vector_request = 0;
        vector_mode = 1;
        vector_next = 0;
      end
      if (strobe_plan.size() > 0) begin
        strobe_plan_t plan = strobe_plan.pop_front();
        gap = plan.gap;
        l0a = plan.l0a && accepts_allowed;
        bcr = plan.bcr;
        ecr = plan.ecr;
      end else if (vector_mode) begin
        l0a = vector_stimulus[vector_next][156];
        bcr = vector_stimulus[vector_next][157];
        ecr = vector_stimulus[vector_next][158];
      end else if (accepts_allowed) begin
        if (accept_burst > 0) begin
          l0a = 1;
          accept_burst--;
        end else if (accept_permille > 0 && random_below(1000) < accept_permille)
          l0a = 1;
      end
      if (bcr_request && !clk_in_reset && cycle >= release_edge + 3) begin
        bcr = 1;
        bcr_request = 0;
      end
      if (ecr_request && !clk_in_reset && cycle >= release_edge + 3) begin
        ecr = 1;
        ecr_request = 0;
      end
      strobe_countdown = gap - 1;
      present_due = 1;
    end else if (strobe_countdown > 0)
      strobe_countdown--;

    ttc_strobe <= strobe;
    ttc_l0a <= l0a;
    ttc_bcr <= bcr;
    ttc_ecr <= ecr;
    ro_ready <= (random_below(1000) < ro_ready_permille);
  endfunction

  // APB MASTER
  realtime apb_start;
  realtime apb_finish;
  int      apb_cycles;
  bit      apb_aborted;

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slave_error, input bit aligned = 0);
    rdata = '0;
    slave_error = 0;
    apb_aborted = 0;
    apb_cycles = 0;
    if (!aligned)
      @(posedge pclk);
    if (!presetn) begin
      apb_aborted = 1;
      return;
    end
    apb_start = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (!presetn) begin
      apb_aborted = 1;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_aborted = 1;
        return;
      end
      apb_cycles++;
      if (apb_pready === 1'b1)
        break;
      if (apb_cycles > 400) begin
        error($sformatf("APB %s of %03h never ended", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_finish = $realtime;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit error_expected = 0);
    logic [31:0] unused;
    bit          slave_error;
    apb_transfer(1, address, data, unused, slave_error);
    if (!apb_aborted && slave_error !== error_expected)
      error($sformatf("write %03h = %08h: PSLVERR %b, expected %b", address, data, slave_error, error_expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit error_expected = 0);
    bit slave_error;
    apb_transfer(0, address, 32'd0, data, slave_error);
    if (!apb_aborted && slave_error !== error_expected)
      error($sformatf("read %03h: PSLVERR %b, expected %b", address, slave_error, error_expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("read %03h = %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  task automatic set_run(input bit value);
    int          index;
    int          start_epoch = epoch;
    logic [31:0] unused;
    bit          slave_error;
    run_window_t window;
    window.start = $realtime;
    window.finish = 0;
    window.done = 0;
    window.old_run = run_value;
    window.new_run = value;
    run_windows.push_back(window);
    index = run_windows.size() - 1;
    apb_transfer(1, CONTROL, 32'(value), unused, slave_error);
    if (slave_error)
      error($sformatf("CONTROL write refused"));
    if (epoch == start_epoch && !apb_aborted) begin
      run_windows[index].finish = $realtime;
      run_windows[index].done = 1;
      if (slave_error)
        run_windows[index].new_run = run_value;
      else
        run_value = value;
    end
  endtask

  task automatic set_latency(input int value, input bit refused_expected = 0);
    logic [31:0] unused;
    bit          slave_error;
    int          start_epoch = epoch;
    l0_changing = 1;
    apb_transfer(1, L0_LATENCY, 32'(value), unused, slave_error);
    if (slave_error !== refused_expected)
      error($sformatf("L0_LATENCY = %0d: PSLVERR %b, expected %b", value, slave_error, refused_expected));
    if (!slave_error && !apb_aborted && epoch == start_epoch)
      l0_value = value;
    wait_crossings(2);
    l0_changing = 0;
  endtask

  // COEFFICIENT COMMANDS
  task automatic load_command(input int lane, input int target, input int address, input logic [63:0] data,
                              input bit with_data);
    logic [31:0] address_word = 32'((lane << 12) | (target << 8) | address);
    if (address_word !== coef_address_copy) begin
      write_register(COEF_ADDRESS, address_word);
      coef_address_copy = address_word;
    end
    if (with_data && data[31:0] !== wdata_lo_copy) begin
      write_register(COEF_WDATA_LO, data[31:0]);
      wdata_lo_copy = data[31:0];
    end
    if (with_data && data[63:32] !== wdata_hi_copy) begin
      write_register(COEF_WDATA_HI, data[63:32]);
      wdata_hi_copy = data[63:32];
    end
  endtask

  task automatic coefficient_write(input int lane, input int target, input int address, input logic [63:0] data,
                                   output bit refused);
    logic [31:0] unused;
    bit          slave_error;
    int          start_epoch;
    load_command(lane, target, address, data, 1);
    start_epoch = epoch;
    apb_transfer(1, COEF_COMMAND, 32'd1, unused, slave_error);
    refused = slave_error || apb_aborted;
    if (!refused && epoch == start_epoch)
      shadow_write(lane, target, address, data);
  endtask

  task automatic coefficient_read(input int lane, input int target, input int address, output logic [63:0] data,
                                  output bit refused);
    logic [31:0] unused;
    logic [31:0] low;
    logic [31:0] high;
    bit          slave_error;
    data = '0;
    load_command(lane, target, address, '0, 0);
    apb_transfer(1, COEF_COMMAND, 32'd0, unused, slave_error);
    refused = slave_error || apb_aborted;
    if (!refused) begin
      read_register(COEF_RDATA_LO, low);
      read_register(COEF_RDATA_HI, high);
      data = {high, low};
    end
  endtask

  task automatic check_coefficient(input int lane, input int target, input int address);
    logic [63:0] value;
    logic [63:0] expected;
    bit          refused;
    if (target != 3 && !shadow.exists(shadow_key(lane, target, address)))
      return;
    expected = (target == 3) ? lane_register(lane, address) : shadow[shadow_key(lane, target, address)];
    coefficient_read(lane, target, address, value, refused);
    if (refused)
      error($sformatf("read of lane %0d target %0d address %0d refused", lane, target, address));
    else if (value !== expected)
      error($sformatf("lane %0d target %0d address %0d reads %h, expected %h", lane, target, address, value,
                      expected));
  endtask

  task automatic check_all_coefficients();
    foreach (shadow[key])
      check_coefficient(key >> 10, (key >> 8) & 3, key & 255);
  endtask

  function automatic void random_taps(output logic [63:0] taps_a, output logic [63:0] taps_b);
    logic [127:0] word = {random64(), random64()};
    for (int k = 0; k < TAPS; k++) begin
      int tap;
      if (k == 0)
        tap = 4096 + random_below(1200) - 600;
      else if (k == 1)
        tap = -2500 + random_below(1200) - 600;
      else
        tap = random_below(2400) - 1200;
      word[14 * k +: 14] = tap[13:0];
    end
    taps_a = word[63:0];
    taps_b = word[127:64];
  endfunction

  function automatic logic [63:0] random_coefficient_word();
    logic [63:0] word = random64();
    int          a1 = random_below(13000) - 6500;
    int          a2 = random_below(6000) - 3000;
    word[11:0] = 12'(random_below(600));
    word[31:16] = a1[15:0];
    word[47:32] = a2[15:0];
    return word;
  endfunction

  task automatic write_datapath_words(input int lane, input int address);
    logic [63:0] taps_a;
    logic [63:0] taps_b;
    bit          refused;
    random_taps(taps_a, taps_b);
    coefficient_write(lane, 0, address, taps_a, refused);
    if (!refused)
      coefficient_write(lane, 1, address, taps_b, refused);
    if (!refused)
      coefficient_write(lane, 2, address, random_coefficient_word(), refused);
    if (refused)
      error($sformatf("coefficient write to lane %0d address %0d refused", lane, address));
  endtask

  // Every address that the datapath reads gets its three words
  task automatic ensure_coefficients();
    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 3; slot++)
        for (int gain = 0; gain < 2; gain++) begin
          int address = datapath_address(lane, slot, gain);
          if (!shadow.exists(shadow_key(lane, 0, address)) || !shadow.exists(shadow_key(lane, 1, address))
              || !shadow.exists(shadow_key(lane, 2, address)))
            write_datapath_words(lane, address);
        end
  endtask

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_crossings(input int count);
    repeat (3 * count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic accept_once();
    int limit = 0;
    accept_burst = 1;
    while (accept_burst > 0 && limit < 100) begin
      @(posedge clk);
      limit++;
    end
  endtask

  // Both resets start released and fall after four pclk cycles. The synchronizer stages are then 1 when the
  // pins fall, so every asynchronous reset behind them sees an edge in a two-state simulator too.
  task automatic bring_up(input bit with_strobes = 1);
    strobes_on = with_strobes;
    wait_pclk(4);
    #(3.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(24);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    @(posedge pclk);
    #(7.0);
    presetn = 1'b1;
    wait_cycles(24);
    bcr_request = 1;
    wait_crossings(3);
  endtask

  task automatic pulse_clk_reset(input int cycles);
    rst_n = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    presetn = 1'b0;
    #(cycles * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  // First access after rst_n: PSLVERR at once is allowed until the release is seen in pclk
  task automatic access_after_clk_reset(input bit aligned);
    logic [31:0] value;
    bit          slave_error;
    int          tries = 0;
    apb_transfer(0, L0_LATENCY, 32'd0, value, slave_error, aligned);
    while (slave_error) begin
      if (apb_cycles != 1)
        error($sformatf("PSLVERR after rst_n came in access cycle %0d, not at once", apb_cycles));
      tries++;
      if (tries > 6) begin
        error("APB still refused six accesses after rst_n was released");
        break;
      end
      apb_transfer(0, L0_LATENCY, 32'd0, value, slave_error);
    end
    if (!slave_error && value !== 32'd6)
      error($sformatf("L0_LATENCY after rst_n reads %0d", value));
    l0_value = 6;
  endtask

  // The drop flag belongs to the first header loaded after the drop. A drop is decided within three cycles of
  // the edge that captures its crossing, so a header loaded inside that spread may carry it either way.
  function automatic void check_drop_flags();
    int last_load = drop_window_start;
    foreach (headers[i]) begin
      bit certain = 0;
      bit possible = 0;
      foreach (dropped_edges[d]) begin
        if (dropped_edges[d] > last_load && dropped_edges[d] + 3 <= headers[i].load_edge)
          certain = 1;
        if (dropped_edges[d] + 3 > last_load && dropped_edges[d] <= headers[i].load_edge)
          possible = 1;
      end
      if (certain && !headers[i].drop)
        error($sformatf("event %0d: drop flag 0 after a dropped accept", headers[i].event_number));
      if (!possible && headers[i].drop)
        error($sformatf("event %0d: drop flag 1 with no accept dropped since the previous header",
                        headers[i].event_number));
      last_load = headers[i].load_edge;
    end
    headers.delete();
    drop_window_start = last_load;
    while (dropped_edges.size() > 0 && dropped_edges[0] + 3 <= last_load)
      void'(dropped_edges.pop_front());
  endfunction

  task automatic drain_readout();
    accepts_blocked = 1;
    accept_permille = 0;
    accept_burst = 0;
    ro_ready_permille = 1000;
    wait_cycles(4 * DERANDOMIZER_DEPTH + 80);
    if (frame_open || ro_word != 0)
      error("readout stopped inside a frame");
    while (accepts.size() > 0) begin
      check_dropped(accepts[0]);
      dropped_edges.push_back(cr_edge[ring(accepts[0].crossing)]);
      void'(accepts.pop_front());
      dropped_count++;
    end
    check_drop_flags();
    accepts_blocked = 0;
  endtask

  task automatic final_checks();
    logic [31:0] value;
    int          bunch_before;
    int          bunch_after;
    expect_register(STROBE_ERRORS, 32'(strobe_errors_expected));
    expect_register(DROPPED_ACCEPTS, 32'(dropped_count > 65535 ? 65535 : dropped_count));
    expect_register(EVENT_NUMBER, 32'(event_count));
    expect_register(STATUS, 32'h0000_0001, 32'h0000_01f1);
    bunch_before = cr_bunch[ring(crossing_count)];
    read_register(BUNCH_NUMBER, value);
    bunch_after = cr_bunch[ring(crossing_count)];
    if (bunch_before >= 0 && bunch_after >= 0
        && modulo(int'(value) - bunch_before + 1, BUNCHES) > modulo(bunch_after - bunch_before + 1, BUNCHES))
      error($sformatf("BUNCH_NUMBER reads %0d between bunches %0d and %0d", value, bunch_before, bunch_after));
    $display("INFO %0d frames: %0d clean, %0d drop, %0d overwritten, %0d invalid; %0d dropped accepts",
             frames_received, clean_frames, drop_flags_seen, overwritten_seen, invalid_seen, dropped_count);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int          coefficient_count;
    int          warm_up;
    int          latency;
    int          spread_low = NEVER;
    int          spread_high = 0;
    int          limit;
    bit          refused;

    $readmemh("tests/cases/workload_settings.hex", vector_settings);
    $readmemh("tests/cases/workload_coefficients.hex", vector_coefficients);
    $readmemh("tests/cases/workload_stimulus.hex", vector_stimulus);
    $readmemh("tests/cases/workload_energies.hex", vector_energies);
    $readmemh("tests/cases/workload_frames.hex", vector_frames);
    if (vector_settings[0] != TAPS) begin
      error($sformatf("workload vectors are for TAPS %0d, the bench has %0d", vector_settings[0], TAPS));
      return;
    end
    coefficient_count = vector_settings[1];
    vector_count = vector_settings[2];
    warm_up = vector_settings[3];
    latency = vector_settings[4];
    vectors_loaded = 1;

    bring_up();
    for (int i = 0; i < coefficient_count; i++) begin
      logic [79:0] line = vector_coefficients[i];
      coefficient_write(int'(line[75:74]), int'(line[73:72]), int'(line[71:64]), line[63:0], refused);
      if (refused)
        error($sformatf("workload coefficient %0d refused", i));
    end
    set_latency(latency);
    ro_ready_permille = 900;

    // Vectors from the next strobe, then RUN within the warm-up
    vector_request = 1;
    limit = 0;
    while (vector_next < 2 && limit < 100) begin
      @(posedge clk);
      limit++;
    end
    set_run(1);
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    if (vector_next >= warm_up)
      error($sformatf("RUN was set after vector crossing %0d, past the warm-up", vector_next));

    wait_crossings(warm_up + TAPS + 40);
    measure = 1;
    wait_crossings(window_length / 3 + 10);
    while (vector_mode)
      @(posedge clk);

    // Random tail past the bunch counter wrap
    accept_permille = 100;
    wait_crossings(BUNCHES + 150 - vector_count);
    measure = 0;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    set_run(0);
    wait_crossings(12);
    drain_readout();
    final_checks();

    for (int c = 0; c < CHANNELS; c++) begin
      if (latency_count[c] == 0)
        error($sformatf("no latency measured on channel %0d", c));
      else begin
        if (latency_low[c] < spread_low)
          spread_low = latency_low[c];
        if (latency_high[c] > spread_high)
          spread_high = latency_high[c];
      end
    end
    if (window_cycles == 0)
      error("no steady-state window");
    else
      $display("FIGURE energies_per_cycle %0.3f", 4.0 * window_words / window_cycles);
    $display("FIGURE latency_max_cycles %0d", spread_high);
    $display("FIGURE latency_spread_cycles %0d", spread_high - spread_low);
    for (int c = 0; c < CHANNELS; c++)
      $display("LATENCY channel %0d min %0d max %0d samples %0d", c, latency_low[c], latency_high[c], latency_count[c]);
    $display("FIGURE cycles %0d", cycle);
    if (spread_high != LATENCY || spread_low != LATENCY)
      error($sformatf("latency %0d to %0d cycles, expected %0d on every channel", spread_low, spread_high, LATENCY));
  endtask

  // REGISTER FILE AND COEFFICIENT MEMORY
  task automatic check_register_file();
    logic [11:0] unlisted[5] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'hFFC};
    logic [11:0] read_only[7] = '{STATUS, STROBE_ERRORS, DROPPED_ACCEPTS, EVENT_NUMBER, BUNCH_NUMBER,
                                  COEF_RDATA_LO, COEF_RDATA_HI};
    logic [31:0] value;

    expect_register(CONTROL, 0);
    expect_register(STATUS, 32'h0000_0003, 32'h0000_01f3);
    expect_register(L0_LATENCY, 6);
    expect_register(STROBE_ERRORS, 0);
    expect_register(DROPPED_ACCEPTS, 0);
    expect_register(EVENT_NUMBER, 0);
    expect_register(COEF_ADDRESS, 0);
    expect_register(COEF_WDATA_LO, 0);
    expect_register(COEF_WDATA_HI, 0);
    expect_register(COEF_COMMAND, 0);
    expect_register(COEF_RDATA_LO, 0);
    expect_register(COEF_RDATA_HI, 0);
    read_register(BUNCH_NUMBER, value);
    if (value >= BUNCHES)
      error($sformatf("BUNCH_NUMBER reads %0d", value));

    foreach (unlisted[i]) begin
      read_register(unlisted[i], value, 1);
      write_register(unlisted[i], 32'hffff_ffff, 1);
    end
    foreach (read_only[i])
      write_register(read_only[i], 32'hffff_ffff, 1);
    expect_register(STROBE_ERRORS, 0);
    expect_register(DROPPED_ACCEPTS, 0);
    expect_register(EVENT_NUMBER, 0);
    expect_register(COEF_RDATA_LO, 0);
    expect_register(COEF_RDATA_HI, 0);
    expect_register(STATUS, 32'h0000_0003, 32'h0000_01f3);

    // Field masks and ignored address bits
    write_register(COEF_ADDRESS, 32'hffff_ffff);
    expect_register(COEF_ADDRESS, 32'h0000_33ff);
    write_register(COEF_ADDRESS, 32'h0);
    write_register(COEF_WDATA_LO, 32'ha5c3_0f1e);
    write_register(COEF_WDATA_HI, 32'h5a3c_f0e1);
    expect_register(COEF_WDATA_LO, 32'ha5c3_0f1e);
    expect_register(COEF_WDATA_HI, 32'h5a3c_f0e1);
    wdata_lo_copy = 32'ha5c3_0f1e;
    wdata_hi_copy = 32'h5a3c_f0e1;
    write_register(CONTROL, 32'hffff_fffe);
    expect_register(CONTROL, 0);
    set_latency(255);
    expect_register(L0_LATENCY | 12'h003, 255);
    write_register(STROBE_ERRORS | 12'h002, 32'h1, 1);
    set_latency(6);
  endtask

  // Pedestal 0 and gain scale 4095 drive x to its positive limit for half of the samples, and taps of one
  // sign per gain bit then carry the FIR sum past the 20-bit limit in both directions.
  task automatic fir_saturation_run();
    int           lane = random_below(4);
    logic [127:0] taps;
    bit           refused;

    wait_cycles(COMMAND_QUIET_CYCLES + 4);
    for (int slot = 0; slot < 3; slot++)
      for (int gain = 0; gain < 2; gain++) begin
        int address = datapath_address(lane, slot, gain);
        taps = '0;
        for (int k = 0; k < TAPS; k++)
          taps[14 * k +: 14] = gain ? 14'h2000 : 14'h1fff;
        coefficient_write(lane, 0, address, taps[63:0], refused);
        if (!refused)
          coefficient_write(lane, 1, address, taps[127:64], refused);
        if (!refused)
          coefficient_write(lane, 2, address, 64'd0, refused);
        if (!refused)
          coefficient_write(lane, 3, 4 + 2 * slot + gain, 64'd4095, refused);
        if (refused)
          error("saturation coefficients refused");
      end

    fir_high_count = 0;
    fir_low_count = 0;
    set_run(1);
    wait_crossings(TAPS + 16);
    set_run(0);
    wait_crossings(8);
    if (fir_high_count == 0 || fir_low_count == 0)
      error($sformatf("bench: FIR output reached its upper limit %0d times and its lower limit %0d times",
                      fir_high_count, fir_low_count));
  endtask

  // scan_en is held for 2400 cycles, more than the longest chain, so that a scan netlist has shifted 0 into
  // every SRAM pin register when scan_en falls. presetn ends the command, which a scan netlist never answers.
  task automatic command_in_shift(input int target);
    int          lane = random_below(4);
    int          address = datapath_address(lane, random_below(3), random_below(2));
    logic [63:0] old_word = word_of(lane, target, address);
    logic [63:0] value;
    bit          refused;

    wait_cycles(COMMAND_QUIET_CYCLES + 4);
    load_command(lane, target, address, ~old_word, 1);
    test_mode = 1'b1;
    wait_cycles(2);
    outputs_unchecked = 1;
    scan_en = 1'b1;
    wait_cycles(2400);

    fork
      begin
        logic [31:0] unused;
        bit          slave_error;
        apb_transfer(1, COEF_COMMAND, 32'd1, unused, slave_error);
      end
      begin
        wait_pclk(100);
        scan_en = 1'b0;
        wait_cycles(2);
        test_mode = 1'b0;
        wait_cycles(2);
        outputs_unchecked = 0;
        fork
          pulse_clk_reset(RST_MIN_CYCLES);
          pulse_apb_reset(PRESET_MIN_CYCLES);
        join
      end
    join
    @(posedge pclk);
    access_after_clk_reset(1);
    coef_address_copy = 32'hffff_ffff;
    wdata_lo_copy = 32'hffff_ffff;
    wdata_hi_copy = 32'hffff_ffff;
    bcr_request = 1;

    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    coefficient_read(lane, target, address, value, refused);
    if (refused)
      error("coefficient read after shift refused");
    else if (value !== old_word)
      error($sformatf("lane %0d target %0d address %0d reads %h after a command during shift, held %h", lane,
                      target, address, value, old_word));
  endtask

  task automatic test_coefficients();
    int          register_addresses[9] = '{0, 1, 2, 4, 5, 6, 7, 8, 9};
    logic [63:0] value;
    bit          refused;

    bring_up();
    check_register_file();

    // Lane registers, with every address written
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 16; address++) begin
        coefficient_write(lane, 3, address, random64(), refused);
        if (refused)
          error("lane register write refused");
      end
    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 3; slot++)
        for (int gain = 0; gain < 2; gain++)
          if (gain_shadow[lane][slot][gain] > 400 || gain_shadow[lane][slot][gain] < 16) begin
            coefficient_write(lane, 3, 4 + 2 * slot + gain, 64'(16 + random_below(384)), refused);
          end

    // Register aliases, bits 4 to 7 spread over the lanes
    for (int lane = 0; lane < 4; lane++)
      foreach (register_addresses[i]) begin
        coefficient_write(lane, 3, register_addresses[i] | (16 << ((lane + i) % 4)), random64(), refused);
        if (refused)
          error("lane register write refused");
      end

    // Walking address bits, then random words, in every SRAM of every lane
    for (int lane = 0; lane < 4; lane++)
      for (int target = 0; target < 3; target++)
        for (int bit_index = -1; bit_index < 8; bit_index++) begin
          coefficient_write(lane, target, (bit_index < 0) ? 0 : (1 << bit_index), random64(), refused);
          if (refused)
            error("SRAM word write refused");
        end
    for (int lane = 0; lane < 4; lane++)
      for (int target = 0; target < 3; target++)
        for (int i = 0; i < 5; i++) begin
          coefficient_write(lane, target, random_below(256), random64(), refused);
          if (refused)
            error("SRAM word write refused");
        end
    ensure_coefficients();

    for (int lane = 3; lane >= 0; lane--)
      for (int address = 15; address >= 0; address--)
        check_coefficient(lane, 3, address);
    for (int lane = 0; lane < 4; lane++)
      foreach (register_addresses[i])
        check_coefficient(lane, 3, register_addresses[i] | (16 << ((lane + i) % 4)));
    check_all_coefficients();

    // A short run on these words, then rst_n in mid-run
    bcr_request = 1;
    set_latency(8);
    set_run(1);
    accept_permille = 150;
    wait_crossings(40 + random_below(5));
    accepts_blocked = 1;
    wait_crossings(1);
    @(posedge clk);
    #(clk_period * 0.3);
    pulse_clk_reset(RST_MIN_CYCLES);
    access_after_clk_reset(0);
    accept_permille = 0;
    accepts_blocked = 0;
    wait_cycles(COMMAND_QUIET_CYCLES + 8);

    // Lane registers back at reset, SRAM words kept
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 16; address++)
        check_coefficient(lane, 3, address);
    check_all_coefficients();
    coefficient_read(0, 3, 4, value, refused);

    // Run again from the reset lane registers
    bcr_request = 1;
    ensure_coefficients();
    set_run(1);
    accept_permille = 150;
    wait_crossings(30);
    set_run(0);
    accept_permille = 0;
    wait_crossings(8);
    drain_readout();

    fir_saturation_run();
    for (int target = 0; target < 3; target++)
      command_in_shift(target);
    drain_readout();
    final_checks();
  endtask

  // RUN CHANGES AND COMMANDS
  task automatic test_run_control();
    int          accepted[5] = '{0, 0, 0, 0, 0};
    int          tried[5] = '{0, 0, 0, 0, 0};
    logic [63:0] value;
    bit          refused;

    bring_up();
    ensure_coefficients();
    set_latency(10);
    for (int trial = 0; trial < 15; trial++) begin
      int          delay = trial % 5;
      int          lane = random_below(4);
      int          slot = random_below(3);
      int          gain = random_below(2);
      int          target = random_below(3);
      int          address;
      logic [63:0] word;
      logic [31:0] unused;
      bit          slave_error;

      address = datapath_address(lane, slot, gain);
      if (target == 2)
        word = random_coefficient_word();
      else begin
        word = shadow[shadow_key(lane, target, address)];
        word[14 * random_below(4) +: 10] = 10'(random32());
      end
      set_run(1);
      accept_permille = (trial % 3 == 0) ? 200 : 0;
      wait_crossings(TAPS + 3 + random_below(4));

      // Refused while running
      coefficient_write(lane, target, address, word ^ 64'h0000_0f00_00f0_0f00, refused);
      if (!refused)
        error($sformatf("coefficient write accepted while RUN is 1 (trial %0d)", trial));
      if (trial % 4 == 0) begin
        coefficient_read(lane, target, address, value, refused);
        if (!refused)
          error("coefficient read accepted while RUN is 1");
      end
      expect_register(STATUS, 0, 32'h0000_0002);
      accept_permille = 0;

      // Command right after RUN clears, with its registers loaded beforehand
      load_command(lane, target, address, word, 1);
      set_run(0);
      wait_pclk(delay);
      apb_transfer(1, COEF_COMMAND, 32'd1, unused, slave_error);
      tried[delay]++;
      if (!slave_error) begin
        accepted[delay]++;
        shadow_write(lane, target, address, word);
      end else if (delay >= 1)
        error($sformatf("coefficient write refused %0d idle pclk cycles after RUN cleared", delay + 1));
      wait_cycles(random_below(7));

      // Command just before RUN is set
      if (trial % 2 == 1) begin
        wait_cycles(COMMAND_QUIET_CYCLES + 4);
        expect_register(STATUS, 32'h0000_0002, 32'h0000_0002);
        write_datapath_words(lane, datapath_address(lane, slot, gain ^ 1));
      end
    end
    for (int delay = 0; delay < 5; delay++)
      $display("INFO command %0d idle pclk cycles after RUN cleared: %0d of %0d accepted", delay + 1,
               accepted[delay], tried[delay]);

    // Run once more, stop, and read every word back
    set_run(1);
    wait_crossings(TAPS + 10);
    set_run(0);
    wait_cycles(COMMAND_QUIET_CYCLES + 4);
    check_all_coefficients();
    drain_readout();
    final_checks();
  endtask

  // READOUT FRAMES
  task automatic test_readout();
    bring_up();
    ensure_coefficients();
    set_latency(6);
    set_run(1);
    wait_crossings(TAPS + 8);

    // Frames that do not wait, at the low end
    repeat (6) begin
      accept_once();
      wait_crossings(3);
    end

    // Every derandomizer entry, reading targets written just before
    for (int i = 0; i < 40; i++) begin
      accept_once();
      wait_crossings(2);
    end

    // Counter resets together with an accept
    bcr_request = 1;
    accept_once();
    wait_crossings(3);
    ecr_request = 1;
    accept_once();
    wait_crossings(3);
    ecr_request = 1;
    wait_crossings(3);
    accept_once();
    wait_crossings(3);

    // Values outside the range
    set_latency(5, 1);
    set_latency(518, 1);
    set_latency(0, 1);
    set_latency(1023, 1);
    expect_register(L0_LATENCY, 6);

    // High end
    set_latency(517);
    expect_register(L0_LATENCY, 517);
    wait_crossings(L0_MAX + 12);
    repeat (6) begin
      accept_once();
      wait_crossings(3);
    end

    // Latency changed while accepts wait
    ro_ready_permille = 0;
    wait_crossings(1);
    accept_once();
    wait_crossings(2);
    set_latency(40);
    accept_once();
    wait_crossings(3);
    ro_ready_permille = 1000;
    wait_crossings(10);

    // Random accepts and stalls
    for (int block = 0; block < 3; block++) begin
      set_latency(L0_MIN + random_below(L0_MAX - L0_MIN + 1));
      ro_ready_permille = 700;
      accept_permille = 200;
      wait_crossings(80);
      accept_permille = 0;
      ro_ready_permille = 1000;
      wait_crossings(10);
    end

    // Accepts on every crossing across a run stop and a run start
    set_latency(6);
    accept_burst = 14;
    wait_crossings(2);
    set_run(0);
    wait_crossings(16);
    accept_burst = 16;
    set_run(1);
    wait_crossings(24);
    drain_readout();
    final_checks();
  endtask

  // DERANDOMIZER OVERFLOW
  task automatic test_drops();
    bring_up();
    ensure_coefficients();
    set_latency(20);
    set_run(1);
    wait_crossings(30);

    // Sixteen kept, the rest dropped
    ro_ready_permille = 0;
    wait_crossings(1);
    accept_burst = 24;
    wait_crossings(28);
    expect_register(STATUS, 32'h0000_0100, 32'h0000_01f0);
    expect_register(DROPPED_ACCEPTS, 8);
    expect_register(EVENT_NUMBER, 24);

    // Held past the overwrite point
    wait_crossings(200);
    ecr_request = 1;
    accept_burst = 2;
    wait_crossings(BUFFER_DEPTH - 190);
    ro_ready_permille = 1000;
    wait_crossings(30);
    accept_once();
    wait_crossings(10);

    // Back to back with ro_ready high
    accept_burst = 90;
    wait_crossings(120);

    // Heavy accepts against a slow reader
    ro_ready_permille = 500;
    accept_permille = 500;
    wait_crossings(150);
    accept_permille = 0;
    drain_readout();
    final_checks();
  endtask

  // STROBE FAULTS
  task automatic strobe_fault(input int gap, input int extra_regular, input bit accept_at_fault = 0);
    strobe_plan_t plan;
    plan.l0a = 0;
    plan.bcr = 0;
    plan.ecr = 0;
    for (int i = 0; i < extra_regular; i++) begin
      plan.gap = 3;
      strobe_plan.push_back(plan);
    end
    plan.gap = gap;
    plan.l0a = accept_at_fault;
    strobe_plan.push_back(plan);
    plan.gap = 3;
    strobe_plan.push_back(plan);
    plan.l0a = 1;
    strobe_plan.push_back(plan);
    strobe_plan.push_back(plan);
    wait_crossings(TAPS + 8);
  endtask

  // Five one-cycle crossings bring each pair's second accept in before the first accept's target ends, and its
  // entry becomes the read entry while its own target is still in the pipeline. The accept ahead of each pair
  // moves the pairs through every derandomizer entry.
  task automatic pending_pairs();
    strobe_plan_t plan;
    plan.bcr = 0;
    plan.ecr = 0;
    for (int pair = 0; pair < DERANDOMIZER_DEPTH; pair++) begin
      plan.l0a = 1;
      plan.gap = 3;
      strobe_plan.push_back(plan);

      plan.l0a = 0;
      for (int i = 0; i < TAPS + 8; i++)
        strobe_plan.push_back(plan);

      plan.gap = 1;
      for (int i = 1; i <= 5; i++) begin
        plan.l0a = (i == 4);
        strobe_plan.push_back(plan);
      end
      plan.l0a = 1;
      plan.gap = 3;
      strobe_plan.push_back(plan);

      while (strobe_plan.size() > 0)
        @(posedge clk);
    end
    wait_crossings(TAPS + 6);
  endtask

  task automatic test_strobes();
    int gaps[5] = '{1, 2, 4, 5, 6};

    bring_up(0);
    expect_register(STATUS, 32'h0000_0000, 32'h0000_0001);
    strobes_on = 1;
    wait_crossings(4);
    expect_register(STATUS, 32'h0000_0001, 32'h0000_0001);
    expect_register(STROBE_ERRORS, 0);
    bcr_request = 1;
    ensure_coefficients();
    set_latency(6);
    set_run(1);
    accept_permille = 100;
    wait_crossings(TAPS + 6);

    strobe_fault(2, 0);                       // early
    strobe_fault(4, 0);                       // late
    strobe_fault(6, 0);                       // missing
    strobe_fault(1, 0);                       // two in a row
    strobe_fault(2, 2);                       // strobes at 0, 3, 6, 8
    strobe_fault(5, 1);

    // Accepts on the strobes around a fault
    for (int i = 0; i < 10; i++)
      strobe_fault(gaps[i % 5], i % 3, 1);

    // One accept per fault, so that sixteen faults in a row reach every derandomizer entry with short
    // crossings between the target and the accept
    accept_permille = 0;
    wait_crossings(8);
    for (int i = 0; i < 48; i++) begin
      strobe_plan_t plan;
      plan.l0a = 0;
      plan.bcr = 0;
      plan.ecr = 0;
      plan.gap = (i < 16) ? 2 : 1;
      strobe_plan.push_back(plan);
      if (i >= 16) begin
        plan.gap = (i < 32) ? 1 : 2;
        strobe_plan.push_back(plan);
      end
      plan.gap = 3;
      strobe_plan.push_back(plan);
      plan.l0a = 1;
      strobe_plan.push_back(plan);
      wait_crossings(TAPS + 6);
    end
    expect_register(STROBE_ERRORS, 32'(strobe_errors_expected));
    if (strobe_errors_expected != 96)
      error($sformatf("bench: %0d strobe faults injected, 96 planned", strobe_errors_expected));

    pending_pairs();
    wait_crossings(10);
    drain_readout();
    final_checks();
  endtask

  // A crossing cut short by a strobe fault is never marked valid
  task automatic test_short_crossing();
    bring_up();
    ensure_coefficients();
    set_latency(6);
    set_run(1);
    wait_crossings(TAPS + 6);
    short_frames_invalid = 1;
    strobe_fault(2, 0);
    strobe_fault(4, 0);
    strobe_fault(2, 2);
    drain_readout();
    final_checks();
  endtask

  // Strobes at the given gaps, then accepts on the faulting strobe and the ones after it, or only on the
  // ones after it. A plan entry's gap runs to the next strobe, so the strobe after the gaps is the faulting
  // one. Only the plan makes accepts here, so the event numbers that they get are known ahead.
  task automatic accepts_at_fault(input int gaps[$], input int count, input bit on_fault = 1);
    strobe_plan_t plan;
    while (strobe_plan.size() > 0)
      @(posedge clk);
    plan.bcr = 0;
    plan.ecr = 0;
    plan.l0a = 0;
    foreach (gaps[i]) begin
      plan.gap = gaps[i];
      strobe_plan.push_back(plan);
    end
    plan.gap = 3;
    if (!on_fault)
      strobe_plan.push_back(plan);
    plan.l0a = 1;
    for (int i = 0; i < count; i++) begin
      strobe_plan.push_back(plan);
      watched_events.push_back((event_count + i) & 32'hff_ffff);
    end
  endtask

  // Targets before the crossing of a strobe error are invalid, whatever RUN
  task automatic test_strobe_restart();
    int latencies[2] = '{30, L0_MAX};
    int expected = 0;

    bring_up();
    ensure_coefficients();
    bcr_request = 1;
    foreach (latencies[n]) begin
      int settle = latencies[n] + TAPS + 60;

      set_latency(latencies[n]);
      set_run(1);
      wait_crossings(settle);

      // Early, late and missing strobe, accepted on the faulting strobe
      accepts_at_fault('{2}, 1);
      wait_crossings(settle);
      accepts_at_fault('{4}, 1);
      wait_crossings(settle);
      accepts_at_fault('{6}, 1);
      wait_crossings(settle);

      // Two early strobes in a row
      accepts_at_fault('{2, 2}, 1);
      wait_crossings(settle);

      // Fault after a run stop
      set_run(0);
      wait_crossings(8);
      accepts_at_fault('{2}, 13, 0);
      wait_crossings(24);
      expected += 17;
    end
    drain_readout();
    final_checks();
    $display("INFO %0d frames with a target before a strobe fault, %0d expected, %0d flagged invalid",
             watched_frames, expected, watched_invalid);
    if (watched_frames != expected || watched_events.size() != 0)
      error($sformatf("%0d of %0d frames with a target before a strobe fault arrived", watched_frames, expected));
    if (watched_invalid != watched_frames)
      error($sformatf("%0d of %0d frames with a target before a strobe fault not flagged invalid",
                      watched_frames - watched_invalid, watched_frames));
  endtask

  // RESETS
  task automatic test_reset_clk();
    bring_up();
    ensure_coefficients();
    set_latency(30);
    set_run(1);
    accept_permille = 150;
    ro_ready_permille = 800;
    wait_crossings(60);

    // Alone in mid-traffic at its minimum, accepts right after it
    @(posedge clk);
    #(clk_period * 0.6);
    pulse_clk_reset(RST_MIN_CYCLES);
    accept_burst = 3;
    bcr_request = 1;
    @(posedge pclk);
    access_after_clk_reset(1);
    expect_register(CONTROL, 0);
    wait_crossings(8);
    accept_permille = 0;
    for (int address = 0; address < 10; address++)
      check_coefficient(random_below(4), 3, address);
    for (int i = 0; i < 8; i++)
      check_coefficient(random_below(4), random_below(3), datapath_address(random_below(4), random_below(3), 1));
    ensure_coefficients();
    set_run(1);
    set_latency(30);
    accept_permille = 150;
    wait_crossings(TAPS + 40);
    accept_permille = 0;
    drain_readout();

    // An access while clk is in reset ends at once
    fork
      pulse_clk_reset(40);
      begin
        #(170.0);
        begin
          logic [31:0] unused;
          bit          slave_error;
          apb_transfer(1, L0_LATENCY, 32'd100, unused, slave_error);
          if (!slave_error || apb_cycles != 1)
            error($sformatf("write during rst_n: PSLVERR %b in access cycle %0d", slave_error, apb_cycles));
        end
      end
    join
    @(posedge pclk);
    access_after_clk_reset(1);
    wait_cycles(COMMAND_QUIET_CYCLES + 8);

    // In each cycle of a register write
    for (int trial = 0; trial < 22; trial++) begin
      set_latency(7 + random_below(500));
      fork
        begin
          logic [31:0] unused;
          bit          slave_error;
          apb_transfer(1, L0_LATENCY, 32'(L0_MIN + random_below(300)), unused, slave_error);
        end
        begin
          #(1.0 + 13.0 * trial);
          pulse_clk_reset(RST_MIN_CYCLES);
        end
      join
      @(posedge pclk);
      access_after_clk_reset(1);
      expect_register(L0_LATENCY, 6);
    end

    // In each cycle of a coefficient write
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    ensure_coefficients();
    for (int trial = 0; trial < 12; trial++)
      command_under_reset(trial, 1, 0);

    // In each cycle of a coefficient read
    for (int offset = 0; offset < 480000; offset += 4100)
      read_under_reset(offset, 1, 0);

    // Normal running afterwards
    bcr_request = 1;
    ensure_coefficients();
    set_latency(30);
    set_run(1);
    accept_permille = 150;
    wait_crossings(TAPS + 30);
    set_run(0);
    wait_crossings(8);
    drain_readout();
    final_checks();
  endtask

  // A coefficient write hit by a reset ends with the old or the new word
  task automatic command_under_reset(input int trial, input bit clk_reset, input bit apb_reset);
    int          lane = random_below(4);
    int          slot = random_below(3);
    int          gain = random_below(2);
    int          target = random_below(3);
    int          address;
    int          key;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] value;
    bit          refused;

    address = datapath_address(lane, slot, gain);
    key = shadow_key(lane, target, address);
    if (!shadow.exists(key))
      ensure_coefficients();
    old_word = shadow[key];
    new_word = old_word ^ random64();
    load_command(lane, target, address, new_word, 1);
    fork
      begin
        logic [31:0] unused;
        bit          slave_error;
        apb_transfer(1, COEF_COMMAND, 32'd1, unused, slave_error);
      end
      begin
        #(1.0 + 29.0 * trial);
        fork
          if (clk_reset)
            pulse_clk_reset(RST_MIN_CYCLES);
          if (apb_reset)
            pulse_apb_reset(PRESET_MIN_CYCLES);
        join
      end
    join
    @(posedge pclk);
    if (clk_reset)
      access_after_clk_reset(1);
    else
      expect_register(COEF_ADDRESS, coef_address_copy);
    if (apb_reset) begin
      coef_address_copy = 32'hffff_ffff;
      wdata_lo_copy = 32'hffff_ffff;
      wdata_hi_copy = 32'hffff_ffff;
    end
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    coefficient_read(lane, target, address, value, refused);
    if (refused)
      error("coefficient read refused new_word a reset");
    else if (value !== old_word && value !== new_word)
      error($sformatf("word hit by a reset reads %h, neither old %h nor new %h", value, old_word, new_word));
    else
      shadow[key] = value;
  endtask

  task automatic read_under_reset(input int offset_ps, input bit clk_reset, input bit apb_reset);
    int          lane = random_below(4);
    int          target = random_below(3);
    int          first;
    int          second;
    logic [63:0] value;
    bit          refused;
    int          keys[$];

    foreach (shadow[key])
      if ((key >> 10) == lane && ((key >> 8) & 3) == target)
        keys.push_back(key);
    if (keys.size() < 2)
      return;
    first = keys[random_below(keys.size())];
    second = keys[random_below(keys.size())];
    while (shadow[second] == shadow[first] && keys.size() > 1)
      second = keys[random_below(keys.size())];
    load_command(lane, target, first & 255, '0, 0);
    fork
      begin
        logic [31:0] unused;
        bit          slave_error;
        apb_transfer(1, COEF_COMMAND, 32'd0, unused, slave_error);
      end
      begin
        #(offset_ps / 1000.0);
        fork
          if (clk_reset)
            pulse_clk_reset(RST_MIN_CYCLES);
          if (apb_reset)
            pulse_apb_reset(PRESET_MIN_CYCLES);
        join
      end
    join
    @(posedge pclk);
    if (clk_reset)
      access_after_clk_reset(1);
    if (apb_reset) begin
      coef_address_copy = 32'hffff_ffff;
      wdata_lo_copy = 32'hffff_ffff;
      wdata_hi_copy = 32'hffff_ffff;
    end
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    coefficient_read(lane, target, second & 255, value, refused);
    if (refused)
      error("coefficient read refused after a reset");
    else if (value !== shadow[second])
      error($sformatf("read after a reset returns %h, lane %0d target %0d address %0d holds %h", value, lane,
                      target, second & 255, shadow[second]));
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] second;

    bring_up();
    ensure_coefficients();
    bcr_request = 1;
    set_latency(40);
    set_run(1);
    accept_permille = 150;
    ro_ready_permille = 800;
    wait_crossings(40);

    // Alone in mid-traffic, during a read
    fork
      begin
        logic [31:0] unused;
        bit          slave_error;
        apb_transfer(0, EVENT_NUMBER, 32'd0, unused, slave_error);
      end
      begin
        #(45.0);
        pulse_apb_reset(PRESET_MIN_CYCLES);
      end
    join
    @(posedge pclk);
    begin
      bit slave_error;
      apb_transfer(0, L0_LATENCY, 32'd0, value, slave_error, 1);
      if (slave_error || value !== 32'd40)
        error($sformatf("first access after presetn: L0_LATENCY %0d, PSLVERR %b", value, slave_error));
    end
    expect_register(CONTROL, 1);
    wait_crossings(20);

    // In each cycle of a register write
    accept_permille = 0;
    l0_changing = 1;
    for (int trial = 0; trial < 22; trial++) begin
      int old_value = l0_value;
      int new_value = L0_MIN + random_below(L0_MAX - L0_MIN + 1);
      fork
        begin
          logic [31:0] unused;
          bit          slave_error;
          apb_transfer(1, L0_LATENCY, 32'(new_value), unused, slave_error);
        end
        begin
          #(1.0 + 13.0 * trial);
          pulse_apb_reset(PRESET_MIN_CYCLES);
        end
      join
      @(posedge pclk);
      begin
        bit slave_error;
        apb_transfer(0, L0_LATENCY, 32'd0, value, slave_error, 1);
        if (slave_error)
          error("first access after presetn ended with PSLVERR");
      end
      read_register(L0_LATENCY, second);
      if (value != old_value && value != new_value)
        error($sformatf("L0_LATENCY reads %0d after presetn, neither old %0d nor new %0d", value, old_value,
                        new_value));
      if (second !== value)
        error($sformatf("L0_LATENCY read %0d, then %0d", value, second));
      l0_value = int'(second);
    end
    wait_crossings(2);
    l0_changing = 0;

    // In each cycle of a read, then a read of another register
    write_register(COEF_WDATA_LO, 32'h1357_9bdf);
    write_register(COEF_WDATA_HI, 32'h2468_ace0);
    wdata_lo_copy = 32'h1357_9bdf;
    wdata_hi_copy = 32'h2468_ace0;
    for (int trial = 0; trial < 16; trial++) begin
      fork
        begin
          logic [31:0] unused;
          bit          slave_error;
          apb_transfer(0, COEF_WDATA_LO, 32'd0, unused, slave_error);
        end
        begin
          #(1.0 + 13.0 * trial);
          pulse_apb_reset(PRESET_MIN_CYCLES);
        end
      join
      @(posedge pclk);
      begin
        bit slave_error;
        apb_transfer(0, COEF_WDATA_HI, 32'd0, value, slave_error, 1);
        if (slave_error || value !== 32'h2468_ace0)
          error($sformatf("read after presetn: %08h, PSLVERR %b", value, slave_error));
      end
    end

    // In each cycle of a coefficient write
    set_run(0);
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    for (int trial = 0; trial < 12; trial++)
      command_under_reset(trial, 0, 1);
    for (int offset = 0; offset < 480000; offset += 9700)
      read_under_reset(offset, 0, 1);

    ensure_coefficients();
    set_run(1);
    accept_permille = 150;
    wait_crossings(TAPS + 20);
    set_run(0);
    wait_crossings(8);
    drain_readout();
    final_checks();
  endtask

  task automatic test_reset_both();
    bring_up();
    ensure_coefficients();

    // From random states
    for (int trial = 0; trial < 6; trial++) begin
      int choice = random_below(3);
      set_latency(L0_MIN + random_below(L0_MAX - L0_MIN + 1));
      ro_ready_permille = (trial % 3) * 500;
      if (trial % 2 == 0) begin
        set_run(1);
        accept_burst = random_below(20);
        wait_crossings(random_below(40));
      end else
        wait_cycles(COMMAND_QUIET_CYCLES + 8);
      accept_burst = 0;
      if (choice == 2 && run_value == 0)
        command_under_reset(trial * 3, 1, 1);
      else begin
        fork
          begin
            logic [31:0] unused;
            bit          slave_error;
            if (choice == 0)
              apb_transfer(1, L0_LATENCY, 32'(L0_MIN + random_below(100)), unused, slave_error);
            else
              apb_transfer(0, STATUS, 32'd0, unused, slave_error);
          end
          begin
            #(1.0 + 37.0 * random_below(8));
            fork
              pulse_clk_reset(RST_MIN_CYCLES);
              pulse_apb_reset(PRESET_MIN_CYCLES);
            join
          end
        join
        @(posedge pclk);
        access_after_clk_reset(1);
        coef_address_copy = 32'hffff_ffff;
        wdata_lo_copy = 32'hffff_ffff;
        wdata_hi_copy = 32'hffff_ffff;
      end
      expect_register(CONTROL, 0);
      expect_register(DROPPED_ACCEPTS, 0);
      expect_register(EVENT_NUMBER, 0);
      expect_register(STATUS, 0, 32'h0000_01f0);
      for (int address = 0; address < 10; address++)
        check_coefficient(trial % 4, 3, address);

      // Running again
      ro_ready_permille = 1000;
      bcr_request = 1;
      wait_cycles(COMMAND_QUIET_CYCLES + 8);
      ensure_coefficients();
      set_run(1);
      accept_permille = 150;
      wait_crossings(TAPS + 24);
      accept_permille = 0;
      set_run(0);
      wait_crossings(6);
      drain_readout();
    end

    // In each cycle of a register write
    for (int trial = 0; trial < 16; trial++) begin
      set_latency(7 + random_below(500));
      fork
        begin
          logic [31:0] unused;
          bit          slave_error;
          apb_transfer(1, L0_LATENCY, 32'(L0_MIN + random_below(300)), unused, slave_error);
        end
        begin
          #(1.0 + 17.0 * trial);
          fork
            pulse_clk_reset(RST_MIN_CYCLES);
            pulse_apb_reset(PRESET_MIN_CYCLES);
          join
        end
      join
      @(posedge pclk);
      access_after_clk_reset(1);
      expect_register(L0_LATENCY, 6);
    end
    coef_address_copy = 32'hffff_ffff;
    wdata_lo_copy = 32'hffff_ffff;
    wdata_hi_copy = 32'hffff_ffff;
    bcr_request = 1;
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    check_all_coefficients();

    // In test mode both pins reach their domains directly, and the block runs as before
    test_mode = 1'b1;
    wait_cycles(4);
    fork
      pulse_clk_reset(RST_MIN_CYCLES);
      pulse_apb_reset(PRESET_MIN_CYCLES);
    join
    @(posedge pclk);
    access_after_clk_reset(1);
    expect_register(CONTROL, 0);
    coef_address_copy = 32'hffff_ffff;
    wdata_lo_copy = 32'hffff_ffff;
    wdata_hi_copy = 32'hffff_ffff;
    bcr_request = 1;
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    ensure_coefficients();
    set_latency(12);
    set_run(1);
    accept_permille = 200;
    wait_crossings(TAPS + 24);
    set_run(0);
    wait_crossings(6);
    drain_readout();
    final_checks();
    test_mode = 1'b0;
  endtask

  // The acknowledge of each access is still in the pclk synchronizer when rst_n falls. The access must end
  // with PSLVERR or with the answer given before the reset, never with a response that the reset cleared.
  task automatic test_reset_apb_late();
    string       names[3] = '{"STATUS read", "read of 01c", "refused COEF_COMMAND write"};
    int          errored[3] = '{0, 0, 0};
    int          answered[3] = '{0, 0, 0};
    int          hit[3] = '{0, 0, 0};

    bring_up();
    ensure_coefficients();
    for (int kind = 0; kind < 3; kind++)
      for (int trial = 0; trial < 30; trial++) begin
        real         offset = 100.0 + 5.0 * trial;
        realtime     reset_fall;
        logic [31:0] value;
        bit          slave_error;

        // Up again after the last reset
        wait_cycles(COMMAND_QUIET_CYCLES + 8);
        if (kind == 2) begin
          set_run(1);
          expect_register(STATUS, 32'h0000_0001, 32'h0000_0003);
        end else
          expect_register(STATUS, 32'h0000_0003, 32'h0000_01f3);

        fork
          if (kind == 0)
            apb_transfer(0, STATUS, 32'd0, value, slave_error);
          else if (kind == 1)
            apb_transfer(0, 12'h01C, 32'd0, value, slave_error);
          else
            apb_transfer(1, COEF_COMMAND, 32'd1, value, slave_error);
          begin
            @(posedge apb_psel);
            #(offset);
            reset_fall = $realtime;
            pulse_clk_reset(RST_MIN_CYCLES + 1);
          end
        join
        hit[kind] += (apb_finish - PCLK_PERIOD > reset_fall);
        if (slave_error)
          errored[kind]++;
        else if (kind == 0 && value === 32'h0000_0003)
          answered[kind]++;
        else
          error($sformatf("%s with rst_n falling %0.0f ns after its setup cycle: PSLVERR 0, PRDATA %08h",
                          names[kind], offset, value));

        @(posedge pclk);
        access_after_clk_reset(1);
        bcr_request = 1;
      end

    for (int kind = 0; kind < 3; kind++) begin
      $display("INFO %s across rst_n: %0d with PSLVERR, %0d with the answer, PREADY after rst_n fell in %0d",
               names[kind], errored[kind], answered[kind], hit[kind]);
      if (hit[kind] == 0)
        error($sformatf("bench: rst_n never fell before the PREADY of a %s", names[kind]));
    end
    wait_cycles(COMMAND_QUIET_CYCLES + 8);
    ensure_coefficients();
    set_run(1);
    wait_crossings(TAPS + 10);
    set_run(0);
    wait_crossings(8);
    drain_readout();
    final_checks();
  endtask

  // MAIN
  // Both resets fall before the first clock edge, so a random start state never
  // reaches the design's assertions. They rise again before bring_up applies the
  // reset that every test judges from.
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  initial begin
    string period_text;
    int    watchdog_us = 4000;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    foreach (test_name[i])
      random_state = random_state * 31 + test_name[i];
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
    pclk_offset = real'(random_below(4000)) / 100.0;
    reset_lane_registers();
    for (int i = 0; i < 64; i++)
      obs_active[i] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      latency_count[c] = 0;
      latency_low[c] = 0;
      latency_high[c] = 0;
    end
    $display("TEST %s seed %0d clk %0.3f ns pclk offset %0.2f ns TAPS %0d", test_name, seed, clk_period,
             pclk_offset, TAPS);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        error($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "coefficients": test_coefficients();
      "run_control":  test_run_control();
      "readout":      test_readout();
      "drops":        test_drops();
      "strobes":      test_strobes();
      "short_crossing": test_short_crossing();
      "strobe_restart": test_strobe_restart();
      "reset_clk":    test_reset_clk();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "reset_apb_late": test_reset_apb_late();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
