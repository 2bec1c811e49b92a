// ============================================================================
// m2l_tb.sv  Self-checking top-level testbench of m2l
// ============================================================================

module m2l_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, timing and register map
  // ==========================================================================
  localparam int LANES             = 4;
  localparam int OP_WORDS          = 256;
  localparam int MP_BEATS          = 18 * LANES;
  localparam int LE_BEATS          = 18 * LANES;
  localparam int MAX_STEPS         = 40;
  localparam int HISTORY_STEPS     = 1024;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int WATCHDOG_CYCLES   = 20000;
  localparam int MAX_ERRORS        = 20;
  localparam int STEP_CYCLES       = 960;
  localparam int SWEEP_WAIT_CYCLES = 10;
  localparam int FIRST_STEP_CYCLES = 970;
  localparam int UNLIMITED         = 32'h3fff_ffff;

  // pclk runs at a phase that no clk edge shares
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_PHASE  = 1.37;

  // status handshake lag is at most 60 ns
  localparam real STATUS_SETTLE_NS = 100.0;

  // core events up to 20 ns before the presetn release may still be reported
  localparam real PRESETN_REPORT_NS = 20.0;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_STEP_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_EVENT      = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] ID_VALUE           = 32'h4D32_4C01;

  localparam logic [31:0] EVENT_OP_LAST    = 32'h01;
  localparam logic [31:0] EVENT_MP_LAST    = 32'h02;
  localparam logic [31:0] EVENT_DESC_RSVD  = 32'h04;
  localparam logic [31:0] EVENT_DESC_SEQ   = 32'h08;
  localparam logic [31:0] EVENT_SWEEP_DONE = 32'h10;
  localparam logic [31:0] EVENT_ALL        = 32'h1F;

  // tlast faults of one buffer or vector
  localparam int FAULT_NONE    = 0;
  localparam int FAULT_EARLY   = 1;
  localparam int FAULT_MISSING = 2;
  localparam int FAULT_EXTRA   = 3;
  localparam int FAULT_FIRST   = 4;

  // ==========================================================================
  // Run selection and clocks
  // ==========================================================================
  string       test_name   = "workload";
  string       run_name    = "test=workload";
  int unsigned seed        = 1;
  real         clk_period  = 1.0;
  int          cycle       = 0;
  int          pclk_cycle  = 0;
  int          cycle_limit = 2_000_000;
  int          error_count = 0;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [127:0] op_tdata   = '0;
  logic         op_tvalid  = 1'b0;
  logic         op_tlast   = 1'b0;
  wire          op_tready;
  logic [71:0]  mp_tdata   = '0;
  logic         mp_tvalid  = 1'b0;
  logic         mp_tlast   = 1'b0;
  wire          mp_tready;
  logic [31:0]  desc_data  = '0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  wire  [95:0]  le_tdata;
  wire          le_tvalid;
  wire          le_tlast;
  logic         le_tready  = 1'b0;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [11:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  logic         scan_en    = 1'b0;
  logic [16:0]  scan_in    = '0;
  wire  [16:0]  scan_out;

  m2l dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .op_tdata   (op_tdata),
    .op_tvalid  (op_tvalid),
    .op_tlast   (op_tlast),
    .op_tready  (op_tready),
    .mp_tdata   (mp_tdata),
    .mp_tvalid  (mp_tvalid),
    .mp_tlast   (mp_tlast),
    .mp_tready  (mp_tready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .le_tdata   (le_tdata),
    .le_tvalid  (le_tvalid),
    .le_tlast   (le_tlast),
    .le_tready  (le_tready),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Random numbers and verdict
  // ==========================================================================
  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  int unsigned sequence_random = 32'h1234_5678;

  function automatic int random_between(input int low, input int high);
    sequence_random = xorshift(sequence_random);
    return low + int'(sequence_random % int'(high - low + 1));
  endfunction

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("BENCH FAIL %s cycle %0d: %s", run_name, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", run_name, error_count);
      $fatal(1, "m2l_tb: too many errors");
    end
  endtask

  task automatic abort(input string message);
    $display("BENCH FAIL %s cycle %0d: %s", run_name, cycle, message);
    $fatal(1, "m2l_tb: run aborted");
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_name, error_count);
      $fatal(1, "m2l_tb: run failed");
    end
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0]  desc_memory [MAX_STEPS];
  logic [127:0] op_memory   [MAX_STEPS * OP_WORDS];
  logic [71:0]  mp_memory   [MAX_STEPS * MP_BEATS];
  logic [95:0]  le_memory   [MAX_STEPS * LE_BEATS];
  logic [31:0]  info_memory [4];

  string       case_name        = "";
  int          case_steps       = 0;
  int          case_le_beats    = 0;
  int          case_sweeps      = 0;
  logic [31:0] case_events      = '0;
  bit          case_open_at_end = 1'b0;

  // per-step view of the descriptors as the block must read them
  logic [31:0] desc_flip        [MAX_STEPS];
  logic [31:0] step_desc_events [MAX_STEPS];
  logic [7:0]  step_tag         [MAX_STEPS];
  bit          step_first       [MAX_STEPS];
  bit          step_last        [MAX_STEPS];
  int          step_sweep_end   [MAX_STEPS];
  int          op_fault         [MAX_STEPS];
  int          mp_fault         [MAX_STEPS];

  // steps since the core reset, for STATUS and STEP_COUNT
  int          history_steps = 0;
  logic [7:0]  history_tag   [HISTORY_STEPS];
  bit          history_open  [HISTORY_STEPS];

  initial begin
    for (int i = 0; i < MAX_STEPS; i++) begin
      desc_flip[i]        = '0;
      step_desc_events[i] = '0;
      step_tag[i]         = '0;
      step_first[i]       = 1'b0;
      step_last[i]        = 1'b0;
      step_sweep_end[i]   = 0;
      op_fault[i]         = FAULT_NONE;
      mp_fault[i]         = FAULT_NONE;
    end
  end

  task automatic analyse_descriptors();
    bit          open;
    int          sweeps;
    logic [31:0] descriptor;
    open        = 1'b0;
    sweeps      = 0;
    case_events = '0;
    for (int i = 0; i < case_steps; i++) begin
      descriptor          = desc_memory[i] ^ desc_flip[i];
      step_desc_events[i] = '0;
      if (descriptor[7:2] != '0 || descriptor[31:16] != '0) begin
        step_desc_events[i] = step_desc_events[i] | EVENT_DESC_RSVD;
      end
      if (descriptor[0] == open) begin
        step_desc_events[i] = step_desc_events[i] | EVENT_DESC_SEQ;
      end
      case_events   = case_events | step_desc_events[i];
      step_tag[i]   = descriptor[15:8];
      step_first[i] = !open;
      step_last[i]  = descriptor[1];
      if (descriptor[1]) begin
        sweeps = sweeps + 1;
      end
      step_sweep_end[i] = sweeps * LE_BEATS;
      open = !descriptor[1];
    end
    case_open_at_end = open;
    case_sweeps      = sweeps;
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (info_memory[i]) begin
      info_memory[i] = '0;
    end
    $readmemh({folder, "info.hex"}, info_memory);
    $readmemh({folder, "desc.hex"}, desc_memory);
    $readmemh({folder, "op.hex"}, op_memory);
    $readmemh({folder, "mp.hex"}, mp_memory);
    $readmemh({folder, "le.hex"}, le_memory);
    case_name     = name;
    case_steps    = int'(info_memory[0]);
    case_le_beats = int'(info_memory[1]);
    if (case_steps < 1 || case_steps > MAX_STEPS || case_le_beats != int'(info_memory[3]) * LE_BEATS) begin
      abort($sformatf("case %s: vectors missing or inconsistent (info %h %h %h %h)", name,
                      info_memory[0], info_memory[1], info_memory[2], info_memory[3]));
    end
    for (int i = 0; i < MAX_STEPS; i++) begin
      desc_flip[i] = '0;
      op_fault[i]  = FAULT_NONE;
      mp_fault[i]  = FAULT_NONE;
    end
    analyse_descriptors();

    // the vectors and this reading of the descriptor rules must agree
    if (case_events[3:0] != info_memory[2][3:0] || case_sweeps != int'(info_memory[3])) begin
      fail($sformatf("case %s: descriptors give events %h and %0d sweeps, info.hex says %h and %0d", name,
                     case_events[3:0], case_sweeps, info_memory[2][3:0], info_memory[3]));
    end
  endtask

  // ==========================================================================
  // Reset models
  // ==========================================================================
  // The synchronized reset is asserted from the second rising edge after the
  // input falls to the second after it rises, and the ports are held in that
  // time. Registers are reset at the third edge, and the third edge after the
  // input rises is the first that can transfer. The flags below are read at a
  // rising edge and describe the outputs just before it.
  logic core_sync_1 = 1'b1;
  logic core_sync_2 = 1'b1;
  logic core_sync_3 = 1'b1;
  bit   core_armed  = 1'b0;
  int   core_reset_start_cycle = -1;
  int   core_reset_end_cycle   = -1;

  always @(posedge clk) begin
    core_sync_1 <= rst_n;
    core_sync_2 <= core_sync_1;
    core_sync_3 <= core_sync_2;
    if (!core_sync_2) begin
      core_armed <= 1'b1;
    end
    if (core_sync_3 && !core_sync_2) begin
      core_reset_start_cycle <= cycle;
    end
    if (!core_sync_3 && core_sync_2) begin
      core_reset_end_cycle <= cycle;
    end
  end

  wire core_ports_in_reset = core_armed && !core_sync_2;
  wire core_state_in_reset = core_armed && !core_sync_3;

  logic apb_sync_1 = 1'b1;
  logic apb_sync_2 = 1'b1;
  logic apb_sync_3 = 1'b1;
  bit   apb_armed  = 1'b0;
  int   apb_reset_end_pclk = -1;

  always @(posedge pclk) begin
    apb_sync_1 <= presetn;
    apb_sync_2 <= apb_sync_1;
    apb_sync_3 <= apb_sync_2;
    if (!apb_sync_2) begin
      apb_armed <= 1'b1;
    end
    if (!apb_sync_3 && apb_sync_2) begin
      apb_reset_end_pclk <= pclk_cycle;
    end
  end

  // sampled at the falling pclk edge, after the last rising edge's update
  wire apb_in_reset = apb_armed && !apb_sync_2;

  // ==========================================================================
  // Stream drivers
  // ==========================================================================
  // Every stream restarts at its first word when case_generation changes. The
  // sequencer changes it only while the core is idle or in reset.
  int case_generation = 0;

  function automatic logic operator_last(input int word);
    int beat;
    beat = word % OP_WORDS;
    case (op_fault[word / OP_WORDS])
      FAULT_EARLY:   return beat == 100;
      FAULT_MISSING: return 1'b0;
      FAULT_EXTRA:   return beat == 100 || beat == OP_WORDS - 1;
      FAULT_FIRST:   return beat == 0;
      default:       return beat == OP_WORDS - 1;
    endcase
  endfunction

  function automatic logic multipole_last(input int word);
    int beat;
    beat = word % MP_BEATS;
    case (mp_fault[word / MP_BEATS])
      FAULT_EARLY:   return beat == 35;
      FAULT_MISSING: return 1'b0;
      FAULT_EXTRA:   return beat == 35 || beat == MP_BEATS - 1;
      FAULT_FIRST:   return beat == 0;
      default:       return beat == MP_BEATS - 1;
    endcase
  endfunction

  // Operator stream
  int          op_index          = 0;
  int          op_limit          = 0;
  int          op_gap            = 0;
  int          op_generation     = 0;
  int          op_first_cycle    = -1;
  int unsigned op_random         = 32'h0bad_5eed;

  always @(posedge clk) begin : operator_driver
    int  next;
    bit  restart;
    next    = op_index;
    restart = op_generation != case_generation;
    if (op_tvalid && op_tready) begin
      if (next == 0) begin
        op_first_cycle <= cycle;
      end
      next = next + 1;
    end
    if (restart) begin
      next = 0;
    end
    op_random = xorshift(op_random);
    if (op_tvalid && !op_tready && !restart) begin
      op_tvalid <= 1'b1;
    end else if (!restart && next < op_limit && int'(op_random % 100) >= op_gap) begin
      op_tvalid <= 1'b1;
      op_tdata  <= op_memory[next];
      op_tlast  <= operator_last(next);
    end else begin
      op_tvalid <= 1'b0;
      op_tdata  <= {op_random, ~op_random, op_random ^ 32'h5a5a_5a5a, op_random};
      op_tlast  <= op_random[9];
    end
    op_index      <= next;
    op_generation <= case_generation;
  end

  // Multipole stream
  int          mp_index          = 0;
  int          mp_limit          = 0;
  int          mp_gap            = 0;
  int          mp_generation     = 0;
  int          mp_accept_cycle   [MAX_STEPS * MP_BEATS];
  int unsigned mp_random         = 32'h7e57_0001;

  always @(posedge clk) begin : multipole_driver
    int  next;
    bit  restart;
    next    = mp_index;
    restart = mp_generation != case_generation;
    if (mp_tvalid && mp_tready) begin
      mp_accept_cycle[next] <= cycle;
      next = next + 1;
    end
    if (restart) begin
      next = 0;
    end
    mp_random = xorshift(mp_random);
    if (mp_tvalid && !mp_tready && !restart) begin
      mp_tvalid <= 1'b1;
    end else if (!restart && next < mp_limit && int'(mp_random % 100) >= mp_gap) begin
      mp_tvalid <= 1'b1;
      mp_tdata  <= mp_memory[next];
      mp_tlast  <= multipole_last(next);
    end else begin
      mp_tvalid <= 1'b0;
      mp_tdata  <= {mp_random[7:0], mp_random, ~mp_random};
      mp_tlast  <= mp_random[11];
    end
    mp_index      <= next;
    mp_generation <= case_generation;
  end

  // Descriptor
  int          desc_index        = 0;
  int          desc_limit        = 0;
  int          desc_gap          = 0;
  int          desc_generation   = 0;
  int          desc_accept_cycle [MAX_STEPS];
  int unsigned desc_random       = 32'hdec0_0042;

  always @(posedge clk) begin : descriptor_driver
    int  next;
    bit  restart;
    next    = desc_index;
    restart = desc_generation != case_generation;
    if (desc_valid && desc_ready) begin
      desc_accept_cycle[next] <= cycle;
      next = next + 1;
    end
    if (restart) begin
      next = 0;
    end
    desc_random = xorshift(desc_random);
    if (desc_valid && !desc_ready && !restart) begin
      desc_valid <= 1'b1;
    end else if (!restart && next < desc_limit && int'(desc_random % 100) >= desc_gap) begin
      desc_valid <= 1'b1;
      desc_data  <= desc_memory[next] ^ desc_flip[next];
    end else begin
      desc_valid <= 1'b0;
      desc_data  <= desc_random;
    end
    desc_index      <= next;
    desc_generation <= case_generation;
  end

  // ==========================================================================
  // Local-expansion sink and checker
  // ==========================================================================
  int          le_index        = 0;
  int          le_beats_checked = 0;
  int          le_limit        = 0;
  int          le_gap          = 0;
  int          le_period       = 0;
  int          le_generation   = 0;
  int          sweep_end_cycle [MAX_STEPS];
  int          le_accept_cycle [MAX_STEPS * LE_BEATS];
  real         last_sweep_end_ns = -1.0e9;
  int unsigned le_random       = 32'h5eed_0e1e;

  function automatic string coefficient_text(input logic [47:0] value);
    return $sformatf("(%0d,%0d)", $signed(value[23:0]), $signed(value[47:24]));
  endfunction

  always @(posedge clk) begin : expansion_sink
    int          next;
    bit          restart;
    int          beat;
    logic [95:0] expected;
    logic        expected_last;
    next    = le_index;
    restart = le_generation != case_generation;
    if (le_tvalid && le_tready) begin
      if (next >= case_le_beats) begin
        fail($sformatf("case %s: unexpected le beat %0d after the %0d expected, data %h last %0d",
                       case_name, next, case_le_beats, le_tdata, le_tlast));
      end else begin
        beat          = next % LE_BEATS;
        expected      = le_memory[next];
        expected_last = beat == LE_BEATS - 1;
        if (le_tdata !== expected || le_tlast !== expected_last) begin
          fail($sformatf("case %s: le beat %0d (sweep %0d lane %0d coefficients %0d,%0d) expected %h last %0d %s %s, got %h last %0d %s %s",
                         case_name, next, next / LE_BEATS, beat / 18, 2 * (beat % 18), 2 * (beat % 18) + 1,
                         expected, expected_last, coefficient_text(expected[47:0]), coefficient_text(expected[95:48]),
                         le_tdata, le_tlast, coefficient_text(le_tdata[47:0]), coefficient_text(le_tdata[95:48])));
        end
        le_beats_checked      <= le_beats_checked + 1;
        le_accept_cycle[next] <= cycle;
        if (expected_last) begin
          sweep_end_cycle[next / LE_BEATS] <= cycle;
          last_sweep_end_ns <= $realtime;
        end
      end
      next = next + 1;
    end
    if (restart) begin
      next = 0;
    end
    le_random = xorshift(le_random);
    le_tready     <= !restart && next < le_limit && int'(le_random % 100) >= le_gap &&
                     (le_period == 0 || (cycle + 1) % le_period == 0);
    le_index      <= next;
    le_generation <= case_generation;
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  // Core ports, at every rising clk edge once the first reset has acted
  logic [95:0] le_hold_data    = '0;
  logic        le_hold_last    = 1'b0;
  bit          le_pending      = 1'b0;
  logic [95:0] le_pending_data = '0;
  logic        le_pending_last = 1'b0;

  always @(posedge clk) begin : core_port_monitor
    if (core_ports_in_reset) begin
      if (op_tready || mp_tready || desc_ready || le_tvalid) begin
        fail($sformatf("core in reset: op_tready %0d mp_tready %0d desc_ready %0d le_tvalid %0d, all must be 0",
                       op_tready, mp_tready, desc_ready, le_tvalid));
      end
      le_pending <= 1'b0;
    end
    if (core_state_in_reset) begin
      if (le_tdata !== '0 || le_tlast !== 1'b0) begin
        fail($sformatf("core reset: le_tdata %h le_tlast %0d, must be 0", le_tdata, le_tlast));
      end
      le_hold_data <= '0;
      le_hold_last <= 1'b0;
    end
    if (core_armed && !core_ports_in_reset && !core_state_in_reset) begin
      if (le_pending && (!le_tvalid || le_tdata !== le_pending_data || le_tlast !== le_pending_last)) begin
        fail($sformatf("le beat withdrawn or changed before its transfer: was %h last %0d, now valid %0d %h last %0d",
                       le_pending_data, le_pending_last, le_tvalid, le_tdata, le_tlast));
      end
      if (!le_tvalid && (le_tdata !== le_hold_data || le_tlast !== le_hold_last)) begin
        fail($sformatf("le_tdata/le_tlast changed while le_tvalid low: %h last %0d, last offered %h last %0d",
                       le_tdata, le_tlast, le_hold_data, le_hold_last));
      end
      if (le_tvalid) begin
        le_hold_data <= le_tdata;
        le_hold_last <= le_tlast;
      end
      le_pending      <= le_tvalid && !le_tready;
      le_pending_data <= le_tdata;
      le_pending_last <= le_tlast;
    end
  end

  // APB ports, in the middle of every pclk cycle
  int irq_high_samples = 0;

  always @(negedge pclk) begin : apb_port_monitor
    if (apb_in_reset) begin
      if (pready || pslverr || prdata !== '0 || irq) begin
        fail($sformatf("APB in reset: pready %0d pslverr %0d prdata %h irq %0d, all must be 0",
                       pready, pslverr, prdata, irq));
      end
    end else if (apb_armed) begin
      if (pready !== 1'b1) begin
        fail("pready low outside reset");
      end
      if (!(psel && penable && !pwrite) && prdata !== '0) begin
        fail($sformatf("prdata %h outside the access phase of a read", prdata));
      end
      if (!(psel && penable) && pslverr !== 1'b0) begin
        fail("pslverr high outside an access phase");
      end
      if (irq) begin
        irq_high_samples <= irq_high_samples + 1;
      end
    end
  end

  // pclk edges at which irq last rose and fell
  int irq_last_rise = -1;
  int irq_last_fall = -1;
  int irq_changes   = 0;
  bit irq_level     = 1'b0;

  always @(negedge pclk) begin : irq_edge_monitor
    if ((irq === 1'b1) != irq_level) begin
      if (irq === 1'b1) begin
        irq_last_rise <= pclk_cycle;
      end else begin
        irq_last_fall <= pclk_cycle;
      end
      irq_changes <= irq_changes + 1;
    end
    irq_level <= irq === 1'b1;
  end

  // Last rising clk edge in ps, its number in `cycle`, and the step from the
  // edge before. $realtime is copied to a real variable first, as in an
  // expression Verilator keeps only its whole ns.
  longint clk_rise_ps      = 0;
  longint clk_rise_step_ps = 0;
  int     clk_rise_cycle   = 0;

  always @(posedge clk) begin : clk_edge_monitor
    real    now;
    longint now_ps;
    now    = $realtime;
    now_ps = longint'(now * 1000.0);
    clk_rise_step_ps <= now_ps - clk_rise_ps;
    clk_rise_ps      <= now_ps;
    clk_rise_cycle   <= cycle + 1;
  end

  // Watchdog: some stream must move within WATCHDOG_CYCLES
  int last_progress_cycle = 0;
  int watchdog_kick       = 0;
  int watchdog_kick_seen  = 0;

  always @(posedge clk) begin : watchdog
    if ((op_tvalid && op_tready) || (mp_tvalid && mp_tready) || (desc_valid && desc_ready) ||
        (le_tvalid && le_tready) || watchdog_kick != watchdog_kick_seen) begin
      last_progress_cycle <= cycle;
    end
    watchdog_kick_seen <= watchdog_kick;
    if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      abort($sformatf("watchdog: no transfer for %0d cycles (case %s op %0d/%0d mp %0d/%0d desc %0d/%0d le %0d/%0d)",
                      WATCHDOG_CYCLES, case_name, op_index, op_limit, mp_index, mp_limit,
                      desc_index, desc_limit, le_index, case_le_beats));
    end
    if (cycle > cycle_limit) begin
      abort($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  int apb_random      = 32'h0a9b_0001;
  int apb_accesses    = 0;
  int apb_sample_edge = -1;

  // Starts the setup phase in the cycle after the current rising pclk edge.
  task automatic apb_access_from_edge(input logic [11:0] address, input logic write, input logic [31:0] write_data,
                                      output logic [31:0] read_data, output logic error);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write_data;
    @(posedge pclk);
    penable <= 1'b1;
    @(negedge pclk);
    if (pready !== 1'b1) begin
      fail($sformatf("APB %s %h: pready low in the access phase", write ? "write" : "read", address));
    end
    read_data       = prdata;
    error           = pslverr;
    apb_sample_edge = pclk_cycle;
    apb_accesses    = apb_accesses + 1;
    @(posedge pclk);
    apb_random = int'(xorshift(apb_random));
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= apb_random[0];
    paddr   <= apb_random[13:2];
    pwdata  <= apb_random;
  endtask

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_access_from_edge(address, write, write_data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(address, 1'b0, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h: pslverr high", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("APB read of %h (%s): expected %h, got %h", address, what, expected, data));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    apb_access(address, 1'b1, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read_error(input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_access(address, 1'b0, '0, data, error);
    if (error !== 1'b1 || data !== '0) begin
      fail($sformatf("APB read of unlisted %h: pslverr %0d data %h, expected 1 and 0", address, error, data));
    end
  endtask

  // ==========================================================================
  // Sequencer tasks
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    @(negedge clk);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
    @(negedge clk);
  endtask

  task automatic kick_watchdog();
    watchdog_kick = watchdog_kick + 1;
  endtask

  // Loads a case and restarts every stream with all limits open. Call only
  // at a falling clk edge while the core is idle or in reset.
  task automatic start_case(input string name);
    load_case(name);
    op_limit   = case_steps * OP_WORDS;
    mp_limit   = case_steps * MP_BEATS;
    desc_limit = case_steps;
    le_limit   = UNLIMITED;
    op_gap     = 0;
    mp_gap     = 0;
    desc_gap   = 0;
    le_gap     = 0;
    le_period  = 0;
    for (int i = 0; i < case_steps; i++) begin
      history_tag[(history_steps + i) % HISTORY_STEPS]  = step_tag[i];
      history_open[(history_steps + i) % HISTORY_STEPS] = !step_last[i];
    end
    case_generation = case_generation + 1;
  endtask

  // Recomputes the expected events after desc_flip was changed.
  task automatic update_case();
    analyse_descriptors();
    for (int i = 0; i < case_steps; i++) begin
      history_tag[(history_steps + i) % HISTORY_STEPS]  = step_tag[i];
      history_open[(history_steps + i) % HISTORY_STEPS] = !step_last[i];
    end
  endtask

  task automatic random_gaps(input int maximum);
    op_gap   = random_between(0, maximum);
    mp_gap   = random_between(0, maximum);
    desc_gap = random_between(0, maximum);
    le_gap   = random_between(0, maximum);
  endtask

  function automatic bit case_done();
    return le_generation == case_generation && le_index >= case_le_beats;
  endfunction

  task automatic wait_case_done();
    wait (le_generation == case_generation && le_index >= case_le_beats);
    @(negedge clk);
    history_steps = history_steps + case_steps;
  endtask

  // Status after every step since the core reset has completed
  task automatic check_idle_status(input string where);
    logic [31:0] expected;
    wait_ns(STATUS_SETTLE_NS);
    apb_expect(ADDRESS_STEP_COUNT, history_steps, {where, ": STEP_COUNT"});
    expected = '0;
    if (history_steps > 0) begin
      expected[15:8] = history_tag[(history_steps - 1) % HISTORY_STEPS];
      expected[1]    = history_open[(history_steps - 1) % HISTORY_STEPS];
    end
    apb_expect(ADDRESS_STATUS, expected, {where, ": STATUS (TAG, SWEEP_OPEN, BUSY)"});
  endtask

  // A STATUS read between two equal STEP_COUNT reads belongs to that count.
  task automatic check_status_snapshot(input int base_steps, input string where);
    logic [31:0] count_before;
    logic [31:0] status;
    logic [31:0] count_after;
    int          completed;
    apb_read(ADDRESS_STEP_COUNT, count_before);
    apb_read(ADDRESS_STATUS, status);
    apb_read(ADDRESS_STEP_COUNT, count_after);
    if (count_after < count_before) begin
      fail($sformatf("%s: STEP_COUNT went back from %0d to %0d", where, count_before, count_after));
    end
    if (int'(count_after) > history_steps + case_steps) begin
      fail($sformatf("%s: STEP_COUNT %0d beyond the %0d steps sent", where, count_after, history_steps + case_steps));
    end
    if (count_before == count_after) begin
      completed = int'(count_before);
      if (completed == 0 && status[15:8] !== 8'h00) begin
        fail($sformatf("%s: STATUS TAG %h with STEP_COUNT 0", where, status[15:8]));
      end
      if (completed > base_steps && status[15:8] !== history_tag[(completed - 1) % HISTORY_STEPS]) begin
        fail($sformatf("%s: STATUS TAG %h with STEP_COUNT %0d, expected %h", where, status[15:8], completed,
                       history_tag[(completed - 1) % HISTORY_STEPS]));
      end
    end
    if (status[31:16] !== '0 || status[7:2] !== '0) begin
      fail($sformatf("%s: STATUS %h has unlisted bits set", where, status));
    end
  endtask

  // Both resets from time zero
  task automatic reset_at_start();
    wait_cycles(48);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    repeat (3) @(posedge pclk);
    wait_cycles(4);
    if (core_reset_end_cycle < 0 || apb_in_reset) begin
      abort("resets did not end");
    end
    history_steps = 0;
  endtask

  // Asserts rst_n for its minimum length from the current time and restarts
  // the streams with the named case once the reset has taken effect.
  task automatic core_reset_restart(input string name, input bit check_first_cycle, input bit open_streams);
    int first_cycle;
    rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        history_steps = 0;
        start_case(name);
        if (!open_streams) begin
          op_limit   = 0;
          mp_limit   = 0;
          desc_limit = 0;
        end
      end
    join
    repeat (3) @(posedge clk);
    @(negedge clk);
    first_cycle = core_reset_end_cycle;
    @(negedge clk);
    if (check_first_cycle) begin
      if (op_first_cycle < first_cycle || op_first_cycle > first_cycle + 1 ||
          mp_accept_cycle[0] < first_cycle || mp_accept_cycle[0] > first_cycle + 1 ||
          desc_accept_cycle[0] < first_cycle || desc_accept_cycle[0] > first_cycle + 1) begin
        fail($sformatf("transfers offered through rst_n: first accepted at op %0d mp %0d desc %0d, expected %0d or %0d",
                       op_first_cycle, mp_accept_cycle[0], desc_accept_cycle[0], first_cycle, first_cycle + 1));
      end
    end
  endtask

  // Step periods with every stream ready. Each descriptor is offered in every
  // cycle, so descriptor s + 1 is taken in the cycle after step s starts.
  // The first step of a sweep after another is issued only after the last
  // accumulator write, at the edge ending S10 of the previous step's last
  // entry, so it starts exactly SWEEP_WAIT_CYCLES later than inside a sweep.
  task automatic check_step_periods(input string where);
    int period;
    int low;
    int high;
    for (int step = 1; step + 1 < case_steps; step++) begin
      period = desc_accept_cycle[step + 1] - desc_accept_cycle[step];
      low    = step_first[step] ? STEP_CYCLES + SWEEP_WAIT_CYCLES : STEP_CYCLES;
      high   = step_first[step] ? FIRST_STEP_CYCLES : STEP_CYCLES;
      if (period < low || period > high) begin
        fail($sformatf("%s: step %0d started %0d cycles after step %0d, expected %0d to %0d (%s)", where, step,
                       period, step - 1, low, high, step_first[step] ? "first step of a sweep" : "inside a sweep"));
      end
    end
  endtask

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================
  task automatic run_workload();
    int cycles;
    reset_at_start();
    start_case("workload");
    wait_case_done();
    check_step_periods("workload");

    // The first vector is offered before any step runs, so no pass result
    // takes a write port and every beat is accepted in the next cycle.
    if (mp_accept_cycle[MP_BEATS - 1] - mp_accept_cycle[0] != MP_BEATS - 1) begin
      fail($sformatf("workload: first vector took %0d cycles, expected %0d",
                     mp_accept_cycle[MP_BEATS - 1] - mp_accept_cycle[0] + 1, MP_BEATS));
    end

    // The end of the last step is taken at the last le beat of its sweep,
    // which adds the emission and so overstates the step time.
    cycles = sweep_end_cycle[case_sweeps - 1] - desc_accept_cycle[0];
    $display("FIGURE step_cycles %0d", (cycles + case_steps - 1) / case_steps);
    $display("FIGURE cycles %0d", cycles);
    check_idle_status("workload");
    apb_expect(ADDRESS_EVENT, case_events | EVENT_SWEEP_DONE, "workload: EVENT");
  endtask

  // ==========================================================================
  // Runs 2 and 3: random gaps and backpressure
  // ==========================================================================
  task automatic run_random();
    string name;
    bit    finished;
    name = (seed % 2 == 1) ? "random" : "edge";
    void'($value$plusargs("case=%s", name));
    reset_at_start();
    start_case(name);
    random_gaps(60);
    finished = 1'b0;
    fork
      begin
        while (!case_done()) begin
          wait_cycles(random_between(50, 900));
          if (random_between(0, 3) == 0) begin
            random_gaps(95);
          end else begin
            random_gaps(50);
          end
        end
      end
      begin
        while (!case_done()) begin
          check_status_snapshot(0, "random traffic");
          wait_ns(random_between(50, 400));
        end
      end
    join
    wait_case_done();
    check_idle_status("random");
    apb_expect(ADDRESS_EVENT, case_events | EVENT_SWEEP_DONE, "random: EVENT");
  endtask

  // ==========================================================================
  // Run 4: stalls on a missing source and a waiting emitter
  // ==========================================================================
  // First pass 1 entry that reads a coefficient of the withheld beat:
  // the row (n, 0) starts at 0, 1, 7, 22, 50, 95, 161, 252 and first reads
  // (n, n), so a beat holding index 2i stalls the first such row.
  function automatic int stall_entry(input int beat);
    int needed;
    int row_start;
    needed    = 2 * (beat / LANES);
    row_start = 0;
    for (int n = 0; n < 8; n++) begin
      if (n * (n + 3) / 2 >= needed) begin
        return row_start;
      end
      row_start = row_start + (n + 1) * (2 * n + 1);
    end
    return row_start;
  endfunction

  int stall_period      = 0;
  int stall_release_lag = 0;

  // Withholds one beat of vector `step` until `release_offset` cycles after
  // the vector's first beat was accepted.
  task automatic hold_beat(input int step, input int beat, input int release_offset, input string label);
    int vector_start;
    int release_cycle;
    mp_limit = step * MP_BEATS + beat;
    wait (mp_generation == case_generation && mp_index >= step * MP_BEATS + beat);
    @(negedge clk);
    vector_start = mp_accept_cycle[step * MP_BEATS];
    wait_until_cycle(vector_start + release_offset - 1);
    mp_limit = case_steps * MP_BEATS;
    wait (mp_index > step * MP_BEATS + beat);
    @(negedge clk);
    release_cycle = mp_accept_cycle[step * MP_BEATS + beat];
    $display("stalls %s: case %s step %0d beat %0d (stall entry %0d) released %0d cycles after the vector start",
             label, case_name, step, beat, stall_entry(beat), release_cycle - vector_start);
  endtask

  function automatic int vector_period(input int step);
    return mp_accept_cycle[(step + 1) * MP_BEATS] - mp_accept_cycle[step * MP_BEATS];
  endfunction

  // Beat 10 of step 7 holds entry 7 in S2 while step 6, which adds to the
  // local accumulator, has its last pass 3 result in S10 after its
  // accumulator read, so that read must be kept through the stall.
  task automatic run_stalls();
    int hold_beats [8] = '{71, 46, 33, 22, 14, 6, 10, 1};
    int offset;
    int calibration_step;
    int release_cycle;
    reset_at_start();

    // source withheld after reset, then late releases
    start_case("random");
    mp_limit = 0;
    le_limit = 0;
    calibration_step = 1;
    fork
      begin
        // source withheld across the first pass 1 read after reset
        wait_cycles(1200);
        for (int step = 1; step <= 8; step++) begin
          hold_beat(step, hold_beats[step - 1], 600 + stall_entry(hold_beats[step - 1]) + 400, "late release");
        end
      end
      begin
        // emitter blocked across the next sweep's first pass 3
        wait (le_tvalid);
        @(negedge clk);
        wait_cycles(1500);
        le_limit = UNLIMITED;
      end
    join
    wait_case_done();

    // Calibrate the release offset at which beat 71 just starts to stall.
    release_cycle     = mp_accept_cycle[calibration_step * MP_BEATS + MP_BEATS - 1];
    stall_release_lag = mp_accept_cycle[(calibration_step + 1) * MP_BEATS] - release_cycle;
    stall_period      = 0;
    for (int step = 9; step < case_steps - 1; step++) begin
      if (!step_first[step] && stall_period == 0) begin
        stall_period = vector_period(step);
      end
    end
    if (stall_period == 0) begin
      abort("stalls: no free step to measure the step period");
    end
    $display("stalls: step period %0d cycles, pass 1 ends %0d cycles after a late last beat",
             stall_period, stall_release_lag);
    check_idle_status("stalls, late releases");

    // Last beat released around the onset of the stall, one cycle apart
    offset = -3;
    for (int round = 0; round < 2; round++) begin
      start_case(round == 0 ? "random" : "edge");
      for (int step = 1; step < case_steps - 1; step++) begin
        if (!step_first[step] && offset <= 7) begin
          hold_beat(step, MP_BEATS - 1, stall_period - stall_release_lag + offset,
                    $sformatf("onset %0d", offset));
          offset = offset + 1;
        end
      end
      wait_case_done();
      for (int step = 1; step < case_steps - 1; step++) begin
        if (!step_first[step]) begin
          $display("stalls: case %s step %0d period %0d", case_name, step, vector_period(step));
        end
      end
    end
    check_idle_status("stalls");
    apb_expect(ADDRESS_EVENT, EVENT_SWEEP_DONE, "stalls: EVENT");
  endtask

  // ==========================================================================
  // Run 5: emitter backpressure into the next sweep
  // ==========================================================================
  task automatic run_emitwait();
    int variant;
    int first_step;
    reset_at_start();
    for (int round = 0; round < 2; round++) begin
      start_case(round == 0 ? "random" : "edge");
      le_limit = 0;
      fork
        begin
          for (int sweep = 0; sweep < case_sweeps; sweep++) begin
            variant   = (sweep + 3 - round) % 4;
            le_limit  = sweep * LE_BEATS;
            le_gap    = 0;
            le_period = 0;
            wait (le_index == sweep * LE_BEATS && le_tvalid);
            @(negedge clk);
            if (variant == 0) begin
              wait_cycles(900);
            end else if (variant == 1) begin
              wait_cycles(random_between(600, 750));
              le_gap = 85;
            end else if (variant == 3) begin
              // one beat in 29 cycles keeps the emitter's reads further
              // apart than the pipeline from the held entry to its write
              wait_cycles(random_between(600, 750));
              le_period = 29;
            end else begin
              le_gap = 50;
            end
            le_limit = (sweep + 1) * LE_BEATS;
            wait (le_index >= (sweep + 1) * LE_BEATS);
            @(negedge clk);
          end
          le_limit  = UNLIMITED;
          le_period = 0;
        end
        begin
          // next sweep's multipoles only after le_tlast of the current one
          for (int sweep = 0; sweep < case_sweeps - 1; sweep++) begin
            if ((sweep + 3 - round) % 4 == 2) begin
              first_step = 0;
              for (int step = case_steps - 1; step > 0; step--) begin
                if (step_first[step] && step_sweep_end[step - 1] == (sweep + 1) * LE_BEATS) begin
                  first_step = step;
                end
              end
              mp_limit = first_step * MP_BEATS;
              wait (le_index >= (sweep + 1) * LE_BEATS);
              wait_cycles(random_between(0, 20));
              mp_limit = case_steps * MP_BEATS;
            end
          end
        end
      join
      wait_case_done();
    end
    check_idle_status("emitwait");
    apb_expect(ADDRESS_EVENT, EVENT_SWEEP_DONE, "emitwait: EVENT");
  endtask

  // ==========================================================================
  // Run 6: malformed framing and descriptors
  // ==========================================================================
  task automatic run_malformed();
    int          op_faults [8] = '{FAULT_NONE, FAULT_EARLY, FAULT_NONE, FAULT_MISSING,
                                   FAULT_EXTRA, FAULT_NONE, FAULT_FIRST, FAULT_NONE};
    int          mp_faults [8] = '{FAULT_NONE, FAULT_NONE, FAULT_MISSING, FAULT_EARLY,
                                   FAULT_NONE, FAULT_EXTRA, FAULT_NONE, FAULT_FIRST};
    logic [31:0] expected;
    logic [31:0] count;
    logic [31:0] total;
    reset_at_start();
    start_case("malformed");
    if (case_steps != 8) begin
      abort("malformed: case must have 8 steps");
    end
    foreach (op_faults[i]) begin
      op_fault[i] = op_faults[i];
      mp_fault[i] = mp_faults[i];
    end
    op_limit   = 0;
    mp_limit   = 0;
    desc_limit = 0;
    total      = '0;

    // one step at a time, so that each event is seen alone
    for (int step = 0; step < case_steps; step++) begin
      @(negedge clk);
      op_limit   = (step + 1) * OP_WORDS;
      mp_limit   = (step + 1) * MP_BEATS;
      desc_limit = step + 1;
      count      = '0;
      while (int'(count) < step + 1) begin
        wait_ns(200.0);
        apb_read(ADDRESS_STEP_COUNT, count);
      end
      wait (le_index >= step_sweep_end[step]);
      wait_ns(STATUS_SETTLE_NS);
      expected = step_desc_events[step];
      if (op_fault[step] != FAULT_NONE) begin
        expected = expected | EVENT_OP_LAST;
      end
      if (mp_fault[step] != FAULT_NONE) begin
        expected = expected | EVENT_MP_LAST;
      end
      if (step_last[step]) begin
        expected = expected | EVENT_SWEEP_DONE;
      end
      total = total | expected;
      apb_expect(ADDRESS_EVENT, expected, $sformatf("malformed step %0d: EVENT", step));
      apb_write(ADDRESS_EVENT, EVENT_ALL, 1'b0);
      apb_expect(ADDRESS_EVENT, '0, $sformatf("malformed step %0d: EVENT after clearing", step));
    end
    wait_case_done();
    if (total[3:2] != info_memory[2][3:2]) begin
      fail($sformatf("malformed: descriptor events %h, info.hex %h", total[3:2], info_memory[2][3:2]));
    end
    check_idle_status("malformed");
  endtask

  // ==========================================================================
  // Run 7: registers
  // ==========================================================================
  task automatic check_irq(input logic expected, input string where);
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    if (irq !== expected) begin
      fail($sformatf("%s: irq %0d, expected %0d", where, irq, expected));
    end
  endtask

  // A write takes effect at the edge that ends its access phase, and irq
  // changes at that edge, not in the setup or access phase.
  task automatic apb_write_irq(input logic [11:0] address, input logic [31:0] data, input logic irq_before,
                               input logic irq_after, input string where);
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= 1'b1;
    paddr   <= address;
    pwdata  <= data;
    @(negedge pclk);
    if (irq !== irq_before) begin
      fail($sformatf("%s: irq %0d in the setup phase, expected %0d", where, irq, irq_before));
    end
    @(posedge pclk);
    penable <= 1'b1;
    @(negedge pclk);
    if (irq !== irq_before) begin
      fail($sformatf("%s: irq %0d in the access phase, expected %0d", where, irq, irq_before));
    end
    if (pslverr !== 1'b0) begin
      fail($sformatf("%s: pslverr high", where));
    end
    apb_accesses = apb_accesses + 1;
    @(posedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
    @(negedge pclk);
    if (irq !== irq_after) begin
      fail($sformatf("%s: irq %0d after the access phase, expected %0d", where, irq, irq_after));
    end
  endtask

  // With psel low the bus carries no transfer, whatever pwrite and paddr say.
  task automatic apb_idle_writes(input logic [31:0] event_bits, input logic [31:0] enable, input string where);
    logic [11:0] targets [2] = '{ADDRESS_IRQ_ENABLE, ADDRESS_EVENT};
    @(posedge pclk);
    foreach (targets[i]) begin
      psel    <= 1'b0;
      penable <= 1'b0;
      pwrite  <= 1'b1;
      paddr   <= targets[i];
      pwdata  <= 32'hFFFF_FFFF;
      repeat (4) @(posedge pclk);
    end
    pwrite <= 1'b0;
    check_irq(1'b0, where);
    apb_expect(ADDRESS_EVENT, event_bits, {where, ": EVENT"});
    apb_expect(ADDRESS_IRQ_ENABLE, enable, {where, ": IRQ_ENABLE"});
  endtask

  task automatic check_registers(input logic [31:0] status, input logic [31:0] count, input logic [31:0] event_bits,
                                 input logic [31:0] enable, input string where);
    apb_expect(ADDRESS_ID, ID_VALUE, {where, ": ID"});
    apb_expect(ADDRESS_CONFIG, LANES, {where, ": CONFIG"});
    apb_expect(ADDRESS_STATUS, status, {where, ": STATUS"});
    apb_expect(ADDRESS_STEP_COUNT, count, {where, ": STEP_COUNT"});
    apb_expect(ADDRESS_EVENT, event_bits, {where, ": EVENT"});
    apb_expect(ADDRESS_IRQ_ENABLE, enable, {where, ": IRQ_ENABLE"});
  endtask

  // A core event and a write of 1 to its EVENT bit are brought together. Each
  // trial delivers a probe event after a core reset, offers its own event so
  // that it is delivered at a known edge D, and ends the write at D - 1 to
  // D + 2. The bit must stay set when the write ends at or before the edge
  // that delivers the event, and be cleared after a pulse on irq otherwise.
  localparam int CLEAR_TRIALS = 20;

  // Each delivery edge E requests the next snapshot, and the core answers a
  // fixed number of clk cycles after its first clk edge past E. An event
  // offered at clk edge c is therefore delivered at E + 3 for the first E with
  // clk_edges_by(E) >= c + lag, where the lag is not known. A probe delivered
  // at D bounds the lag to the clk edges of one request window, from
  // clk_edges_by(D - 6) to clk_edges_by(D - 3). An event offered at the same
  // place in a later window that is no narrower is delivered at the end of
  // that window for every lag within the bounds.

  // Rising clk edges at or before rising pclk edge `edge_index`. A clk edge at
  // the same time is counted, as the design's clk flops take the old value of
  // a signal that changes with pclk.
  function automatic int clk_edges_by(input int edge_index);
    longint pclk_ps;
    longint offset;
    pclk_ps = longint'(PCLK_PHASE * 1000.0) + longint'(edge_index - 1) * longint'(PCLK_PERIOD * 1000.0);
    offset  = pclk_ps - clk_rise_ps;
    if (offset >= 0) begin
      return clk_rise_cycle + int'(offset / clk_rise_step_ps);
    end
    return clk_rise_cycle - int'((clk_rise_step_ps - 1 - offset) / clk_rise_step_ps);
  endfunction

  // Returns just after rising pclk edge `edge_index`.
  task automatic wait_pclk_edge(input int edge_index, input string where);
    @(negedge pclk);
    if (pclk_cycle >= edge_index) begin
      abort($sformatf("%s: pclk edge %0d has passed (now %0d)", where, edge_index, pclk_cycle));
    end
    while (pclk_cycle < edge_index - 1) begin
      @(negedge pclk);
    end
    @(posedge pclk);
  endtask

  task automatic event_meets_clear();
    logic [31:0] data;
    logic        error;
    string       where;
    string       outcome;
    int          period_cycles;
    int          offset;
    int          probe_cycle;
    int          probe_edge;
    int          probe_width;
    int          request;
    int          event_cycle;
    int          predicted;
    int          delivery;
    int          write_edge;
    int          changes;
    int          samples;
    int          waited;
    bit          kept_bit;
    bit          keep_expected;
    int          kept;
    int          cleared;
    int          kept_at_delivery;
    int          cleared_after;
    apb_write(ADDRESS_IRQ_ENABLE, EVENT_OP_LAST, 1'b0);
    period_cycles    = int'($ceil(3 * PCLK_PERIOD / clk_period));
    kept             = 0;
    cleared          = 0;
    kept_at_delivery = 0;
    cleared_after    = 0;
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      where  = $sformatf("event trial %0d", trial);
      offset = trial % 4 - 1;

      // both operator buffers free, each to end in a beat without op_tlast
      @(negedge clk);
      core_reset_restart("short", 1'b0, 1'b0);
      foreach (op_fault[i]) begin
        op_fault[i] = FAULT_MISSING;
      end
      op_limit = OP_WORDS - 1;
      wait (op_generation == case_generation && op_index >= OP_WORDS - 1);

      // probe, offered in clk steps across one delivery period
      @(posedge pclk);
      wait_cycles(1 + trial % period_cycles);
      changes     = irq_changes;
      probe_cycle = cycle;
      op_limit    = 2 * OP_WORDS - 1;
      waited      = 0;
      while (irq_changes == changes && waited < 40) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      if (irq_changes == changes) begin
        abort($sformatf("%s: the probe's OP_LAST raised no irq within %0d pclk edges", where, waited));
      end
      probe_edge  = irq_last_rise;
      probe_width = clk_edges_by(probe_edge - 3) - clk_edges_by(probe_edge - 6);
      apb_expect(ADDRESS_EVENT, EVENT_OP_LAST, {where, ": EVENT after the probe"});
      apb_write_irq(ADDRESS_EVENT, EVENT_OP_LAST, 1'b1, 1'b0, {where, ": probe cleared"});

      // the first later window that the buffer fill, the clear and the
      // write leave time for and that is no narrower
      request = probe_edge - 3;
      do begin
        request     = request + 3;
        event_cycle = probe_cycle + clk_edges_by(request) - clk_edges_by(probe_edge - 3);
        if (request > probe_edge + 3000) begin
          abort($sformatf("%s: no request window of %0d clk edges after pclk edge %0d", where, probe_width,
                          probe_edge));
        end
      end while (event_cycle < probe_cycle + OP_WORDS + 16 || request + offset < probe_edge + 20 ||
                 clk_edges_by(request) - clk_edges_by(request - 3) < probe_width);
      predicted  = request + 3;
      write_edge = predicted + offset;

      // the event offered at its place and the write ended at its edge
      @(posedge pclk);
      changes = irq_changes;
      samples = irq_high_samples;
      fork
        begin
          wait_until_cycle(event_cycle);
          if (cycle != event_cycle || op_index != 2 * OP_WORDS - 1 || op_tvalid) begin
            abort($sformatf("%s: event not ready at clk edge %0d (now %0d, op %0d)", where, event_cycle, cycle,
                            op_index));
          end
          op_limit = 2 * OP_WORDS;
        end
        begin
          wait_pclk_edge(write_edge - 2, where);
          apb_access_from_edge(ADDRESS_EVENT, 1'b1, EVENT_OP_LAST, data, error);
          if (error !== 1'b0) begin
            fail($sformatf("%s: EVENT write with pslverr", where));
          end
          if (apb_sample_edge + 1 != write_edge) begin
            abort($sformatf("%s: EVENT write ended at pclk edge %0d, planned %0d", where, apb_sample_edge + 1,
                            write_edge));
          end
        end
      join
      repeat (20) @(posedge pclk);

      // outcome by the edge that delivered the event
      apb_read(ADDRESS_EVENT, data);
      kept_bit = data[0];
      outcome  = "cleared";
      if (kept_bit) begin
        outcome = "kept";
      end
      delivery = -1;
      if (!kept_bit && irq_high_samples == samples) begin
        fail($sformatf("%s: OP_LAST was lost, neither left set nor seen on irq", where));
      end else if (irq_changes == changes) begin
        fail($sformatf("%s: OP_LAST set with no irq rise, expected one at pclk edge %0d", where, predicted));
      end else begin
        delivery      = irq_last_rise;
        keep_expected = write_edge <= delivery;
        if (delivery != predicted) begin
          fail($sformatf("%s: OP_LAST delivered at pclk edge %0d, expected %0d from the probe at %0d", where,
                         delivery, predicted, probe_edge));
        end
        if (kept_bit && !keep_expected) begin
          fail($sformatf("%s: OP_LAST delivered at pclk edge %0d was kept by the write that ended after it at %0d",
                         where, delivery, write_edge));
        end else if (!kept_bit && keep_expected) begin
          fail($sformatf("%s: OP_LAST delivered at pclk edge %0d was cleared by the write that ended at %0d", where,
                         delivery, write_edge));
        end else if (keep_expected && irq_changes - changes != 1) begin
          fail($sformatf("%s: irq changed %0d times, expected one rise at pclk edge %0d", where,
                         irq_changes - changes, delivery));
        end else if (!keep_expected && (irq_changes - changes != 2 || irq_last_fall != write_edge)) begin
          fail($sformatf("%s: irq changed %0d times, last fall at pclk edge %0d, expected a pulse from %0d to %0d",
                         where, irq_changes - changes, irq_last_fall, delivery, write_edge));
        end
      end
      $display("apb %s: probe at pclk edge %0d, event offered at clk edge %0d, delivered at %0d, write at %0d, %s",
               where, probe_edge, event_cycle, delivery, write_edge, outcome);
      if (kept_bit) begin
        kept = kept + 1;
        if (write_edge == delivery) begin
          kept_at_delivery = kept_at_delivery + 1;
        end
        check_irq(1'b1, {where, ", OP_LAST kept"});
        apb_write(ADDRESS_EVENT, EVENT_OP_LAST, 1'b0);
      end else begin
        cleared = cleared + 1;
        if (write_edge == delivery + 1) begin
          cleared_after = cleared_after + 1;
        end
      end
      apb_expect(ADDRESS_EVENT, '0, {where, ": EVENT after clearing"});
      check_irq(1'b0, {where, ", EVENT clear"});
      kick_watchdog();
    end
    $display("apb: set against clear, %0d trials kept the bit and %0d cleared it after irq", kept, cleared);
    $display("apb: %0d kept it with the write at the delivery edge and %0d cleared it with the write one edge later",
             kept_at_delivery, cleared_after);
    if (kept < 2 || cleared < 2 || kept_at_delivery < 2 || cleared_after < 2) begin
      fail("apb: the event did not move across the clear; the trials do not cover the same cycle");
    end
  endtask

  task automatic run_apb();
    logic [11:0] unlisted [14] = '{12'h018, 12'h01C, 12'h020, 12'h034, 12'h054, 12'h094, 12'h114, 12'h214,
                                 12'h414, 12'h814, 12'h800, 12'hFFC, 12'h100, 12'h090};
    logic [11:0] read_only [4] = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_STATUS, ADDRESS_STEP_COUNT};
    int          open_step;
    logic [31:0] expected;
    logic [31:0] remaining;
    reset_at_start();

    // reset values
    check_registers('0, '0, '0, '0, "after reset");
    check_irq(1'b0, "after reset");

    // unlisted addresses
    foreach (unlisted[i]) begin
      apb_read_error(unlisted[i]);
    end

    // IRQ_ENABLE holds bits 4:0
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_001F, 1'b0);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFE0, 1'b0);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE upper bits");
    apb_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0015, 1'b0);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_000A, 1'b0);
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
    check_irq(1'b0, "no event");

    // writes to read-only and unlisted addresses change nothing
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
      apb_write(read_only[i], 32'h0000_0000, 1'b1);
    end
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_registers('0, '0, '0, 32'h0000_000A, "after refused writes");
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, 1'b0);

    // a case with every event, stopped once in an open sweep
    start_case("short");
    op_fault[1]  = FAULT_EARLY;
    mp_fault[2]  = FAULT_MISSING;
    desc_flip[1] = 32'h0000_0020;
    desc_flip[3] = 32'h0000_0001;
    update_case();
    open_step = 0;
    while (step_last[open_step]) begin
      open_step = open_step + 1;
    end
    op_limit   = (open_step + 1) * OP_WORDS;
    mp_limit   = (open_step + 1) * MP_BEATS;
    desc_limit = open_step + 1;
    do begin
      check_status_snapshot(0, "apb case");
      wait_ns(150.0);
      apb_read(ADDRESS_STEP_COUNT, remaining);
    end while (int'(remaining) < open_step + 1);
    wait_ns(STATUS_SETTLE_NS);
    expected = {16'h0000, step_tag[open_step], 8'h02};
    apb_expect(ADDRESS_STATUS, expected, "open sweep, idle: STATUS");
    @(negedge clk);
    op_limit   = case_steps * OP_WORDS;
    mp_limit   = case_steps * MP_BEATS;
    desc_limit = case_steps;
    while (!case_done()) begin
      check_status_snapshot(0, "apb case");
    end
    wait_case_done();
    check_idle_status("apb case");
    check_registers({16'h0000, step_tag[case_steps - 1], 8'h00}, case_steps, EVENT_ALL, '0, "after the case");
    check_irq(1'b0, "events without enables");
    apb_idle_writes(EVENT_ALL, '0, "idle bus with pwrite high");

    // irq follows each enabled event bit
    for (int i = 0; i < 5; i++) begin
      apb_write_irq(ADDRESS_IRQ_ENABLE, 32'h1 << i, 1'b0, 1'b1, $sformatf("IRQ_ENABLE bit %0d", i));
      check_irq(1'b1, $sformatf("IRQ_ENABLE bit %0d", i));
      apb_write_irq(ADDRESS_IRQ_ENABLE, 32'h0, 1'b1, 1'b0, $sformatf("IRQ_ENABLE cleared after bit %0d", i));
      check_irq(1'b0, $sformatf("IRQ_ENABLE cleared after bit %0d", i));
    end

    // EVENT write 1 to clear
    apb_write(ADDRESS_EVENT, 32'h0, 1'b0);
    apb_expect(ADDRESS_EVENT, EVENT_ALL, "EVENT after writing 0");
    remaining = EVENT_ALL;
    for (int i = 0; i < 5; i++) begin
      apb_write(ADDRESS_EVENT, 32'h1 << i, 1'b0);
      remaining = remaining & ~(32'h1 << i);
      apb_expect(ADDRESS_EVENT, remaining, $sformatf("EVENT after clearing bit %0d", i));
      apb_write(ADDRESS_IRQ_ENABLE, 32'h1 << i, 1'b0);
      check_irq(1'b0, $sformatf("bit %0d cleared", i));
      apb_write(ADDRESS_IRQ_ENABLE, EVENT_ALL, 1'b0);
      check_irq(remaining != 0, $sformatf("bits %h left", remaining));
    end
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0, 1'b0);

    // a set and a clear in one cycle
    event_meets_clear();
    check_registers('0, '0, '0, EVENT_OP_LAST, "at the end");
  endtask

  // ==========================================================================
  // Run 8: core reset in mid-traffic
  // ==========================================================================
  task automatic run_reset_core();
    int          held;
    logic [31:0] status;
    reset_at_start();
    apb_write(ADDRESS_IRQ_ENABLE, 32'h0000_0015, 1'b0);

    // events to keep: a reserved bit and a finished sweep
    start_case("short");
    desc_flip[2] = 32'h0000_0040;
    update_case();
    wait_case_done();
    check_step_periods("before the reset");
    check_idle_status("before the reset");
    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE, "before the reset: EVENT");
    check_irq(1'b1, "before the reset");

    // every stream back-pressured
    @(negedge clk);
    start_case("random");
    le_limit = 0;
    held     = 0;
    while (held < 16) begin
      @(negedge clk);
      if (op_tvalid && !op_tready && mp_tvalid && !mp_tready && desc_valid && !desc_ready && le_tvalid && !le_tready) begin
        held = held + 1;
      end else begin
        held = 0;
      end
    end
    wait_cycles(random_between(0, 12));
    #(0.3 * clk_period);

    // reset, with a new case offered from inside the reset
    core_reset_restart("short", 1'b1, 1'b1);
    wait_cycles(150);
    apb_expect(ADDRESS_STEP_COUNT, '0, "after the reset: STEP_COUNT");
    apb_read(ADDRESS_STATUS, status);
    if (status !== 32'h0000_0001) begin
      fail($sformatf("after the reset: STATUS %h, expected 1 (BUSY, TAG 0, sweep closed)", status));
    end
    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE, "after the reset: EVENT");
    apb_expect(ADDRESS_IRQ_ENABLE, 32'h0000_0015, "after the reset: IRQ_ENABLE");
    check_irq(1'b1, "after the reset");
    wait_case_done();
    check_idle_status("after the reset");
    apb_expect(ADDRESS_EVENT, EVENT_DESC_RSVD | EVENT_SWEEP_DONE, "at the end: EVENT");
  endtask

  // ==========================================================================
  // Run 9: APB reset in mid-traffic
  // ==========================================================================
  task automatic run_reset_apb();
    logic [31:0] data;
    logic        error;
    int          hold_at;
    reset_at_start();
    apb_write(ADDRESS_IRQ_ENABLE, EVENT_ALL, 1'b0);
    start_case("random");
    random_gaps(30);
    wait (le_index >= LE_BEATS);
    wait_ns(STATUS_SETTLE_NS);
    apb_expect(ADDRESS_EVENT, EVENT_SWEEP_DONE, "first sweep: EVENT");
    check_irq(1'b1, "first sweep");
    apb_write(ADDRESS_EVENT, EVENT_SWEEP_DONE, 1'b0);

    // a sweep end held until the middle of the reset
    @(negedge clk);
    hold_at  = 2 * LE_BEATS - 1;
    le_limit = hold_at;
    wait (le_index == hold_at && le_tvalid);
    wait_cycles(random_between(0, 30));
    #(0.3 * clk_period);
    presetn = 1'b0;
    fork
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD / 2.0);
        le_limit = UNLIMITED;
      end
    join
    repeat (3) @(posedge pclk);

    // access in the first cycle after the reset
    apb_access_from_edge(ADDRESS_EVENT, 1'b0, '0, data, error);
    if (error !== 1'b0 || data !== '0) begin
      fail($sformatf("first access after presetn: EVENT %h pslverr %0d, expected 0 and 0", data, error));
    end
    if (le_index <= hold_at) begin
      fail("the held sweep end was not taken during presetn");
    end
    apb_expect(ADDRESS_IRQ_ENABLE, '0, "after presetn: IRQ_ENABLE");
    check_irq(1'b0, "after presetn");
    apb_expect(ADDRESS_EVENT, '0, "after presetn: EVENT (sweep end during the reset is lost)");
    apb_write(ADDRESS_IRQ_ENABLE, EVENT_SWEEP_DONE, 1'b0);
    wait_case_done();
    check_idle_status("after presetn");
    apb_expect(ADDRESS_EVENT, EVENT_SWEEP_DONE, "after presetn, later sweeps: EVENT");
    check_irq(1'b1, "later sweeps");
  endtask

  // ==========================================================================
  // Run 10: minimum resets from random states
  // ==========================================================================
  // Sweep-end ages that the added presetn trials aim at, in ns. The last
  // three release presetn just before a pclk edge, one at each edge of the
  // three-edge delivery cycle, so that one of them meets the oldest event
  // that the status handshake can still deliver.
  localparam int  AGE_TRIALS    = 9;
  localparam real AGE_FIRST_NS  = 5.0;
  localparam real AGE_STEP_NS   = 3.0;
  localparam real AGE_OLDEST_NS = 18.0;
  localparam real AGE_EARLY_NS  = 0.25;

  int  presetn_trials   = 0;
  int  presetn_near     = 0;
  int  presetn_inside   = 0;
  int  presetn_outside  = 0;
  real oldest_reported  = -1.0e9;
  real youngest_cleared = 1.0e9;

  // EVENT after presetn alone, released at release_ns. An event reported
  // then must be younger than the bound at the release.
  task automatic check_after_presetn(input string where, input real release_ns, input real end_at_release);
    logic [31:0] data;
    logic        error;
    real         age;
    string       note;
    repeat (3) @(posedge pclk);
    apb_access_from_edge(ADDRESS_IRQ_ENABLE, 1'b0, '0, data, error);
    if (error !== 1'b0 || data !== '0) begin
      fail($sformatf("first access after presetn: IRQ_ENABLE %h pslverr %0d, expected 0 and 0", data, error));
    end
    apb_read(ADDRESS_EVENT, data);
    age  = release_ns - end_at_release;
    note = (last_sweep_end_ns > end_at_release) ? " (a sweep ended after the release)" : "";
    $display("%s: presetn released %0.3f ns after the last sweep end, EVENT %h%s", where, age, data, note);
    if (data !== '0 && last_sweep_end_ns < release_ns - PRESETN_REPORT_NS) begin
      fail($sformatf("after presetn: EVENT %h, the last sweep ended %0.3f ns before the release, more than %0.1f ns",
                     data, release_ns - last_sweep_end_ns, PRESETN_REPORT_NS));
    end
    apb_write(ADDRESS_IRQ_ENABLE, EVENT_ALL, 1'b0);

    // ages seen
    presetn_trials = presetn_trials + 1;
    if (age <= PRESETN_REPORT_NS + 40.0) begin
      presetn_near = presetn_near + 1;
    end
    if (data !== '0 && age > oldest_reported) begin
      oldest_reported = age;
    end
    if (data === '0 && age < youngest_cleared) begin
      youngest_cleared = age;
    end
  endtask

  // presetn released a set time after a sweep end, which is held back and
  // then taken during the reset
  task automatic presetn_at_age(input int trial, input real target, input real phase, input int residue);
    int  hold_at;
    int  gap;
    real release_ns;
    real end_at_release;

    // last beat of the next sweep whose last beat is not yet ready
    @(negedge clk);
    if (((le_index + 1) / LE_BEATS + 1) * LE_BEATS > case_le_beats) begin
      wait_case_done();
      start_case("short");
      random_gaps(60);
      wait (le_generation == case_generation);
      @(negedge clk);
    end
    hold_at  = ((le_index + 1) / LE_BEATS + 1) * LE_BEATS - 1;
    le_limit = hold_at;
    wait (le_index == hold_at && le_tvalid);

    // release at a set phase after a pclk edge, and at a set edge modulo 3
    @(posedge pclk);
    #(phase);
    while (residue >= 0 && pclk_cycle % 3 != residue) begin
      #(PCLK_PERIOD);
    end
    presetn    = 1'b0;
    release_ns = $realtime + APB_RESET_CYCLES * PCLK_PERIOD;
    gap        = le_gap;
    fork
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn        = 1'b1;
        end_at_release = last_sweep_end_ns;
      end

      // the beat is taken at the second rising clk edge after the limit opens
      begin
        #(release_ns - target - 1.5 * clk_period - $realtime);
        @(negedge clk);
        le_gap   = 0;
        le_limit = UNLIMITED;
      end
    join
    if (le_index <= hold_at) begin
      fail($sformatf("reset_min age trial %0d: the held sweep end was not taken before the release", trial));
    end
    le_gap = gap;
    if (release_ns - end_at_release <= PRESETN_REPORT_NS) begin
      presetn_inside = presetn_inside + 1;
    end else begin
      presetn_outside = presetn_outside + 1;
    end
    check_after_presetn($sformatf("reset_min age trial %0d, aimed at %0.1f ns", trial, target), release_ns,
                        end_at_release);
  endtask

  task automatic run_reset_min();
    int  trials;
    int  kind;
    int  traffic;
    int  start;
    real release_ns;
    reset_at_start();
    trials = 30;
    apb_write(ADDRESS_IRQ_ENABLE, EVENT_ALL, 1'b0);
    start_case("short");
    random_gaps(60);
    for (int trial = 0; trial < trials; trial++) begin
      kind = trial % 3;

      // random traffic for a random time
      traffic = random_between(100, 2500);
      start   = cycle;
      while (cycle < start + traffic) begin
        @(negedge clk);
        if (case_done()) begin
          wait_case_done();
          start_case("short");
          random_gaps(60);
        end
      end

      // reset start swept in clk steps across four pclk periods
      @(posedge pclk);
      wait_cycles(trial % 20);
      #(0.3 * clk_period);
      $display("reset_min trial %0d: %s reset at %0.1f ns from case %s op %0d mp %0d desc %0d le %0d",
               trial, kind == 0 ? "core" : kind == 1 ? "APB" : "both", $realtime, case_name,
               op_index, mp_index, desc_index, le_index);
      if (kind == 0) begin
        core_reset_restart("short", 1'b1, 1'b1);
      end else if (kind == 1) begin
        presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn    = 1'b1;
        release_ns = $realtime;
        check_after_presetn($sformatf("reset_min trial %0d", trial), release_ns, last_sweep_end_ns);
      end else begin
        presetn = 1'b0;
        fork
          begin
            #(APB_RESET_CYCLES * PCLK_PERIOD);
            presetn = 1'b1;
          end
          core_reset_restart("short", 1'b1, 1'b1);
        join
        apb_expect(ADDRESS_IRQ_ENABLE, '0, "after both resets: IRQ_ENABLE");
        apb_expect(ADDRESS_EVENT, '0, "after both resets: EVENT");
        apb_write(ADDRESS_IRQ_ENABLE, EVENT_ALL, 1'b0);
      end
      if (kind != 1) begin
        random_gaps(30);
      end

      // the snapshot in flight may still show the core before the reset
      wait_ns(STATUS_SETTLE_NS);

      // the case in flight runs to its end
      while (!case_done()) begin
        check_status_snapshot(0, $sformatf("reset_min trial %0d", trial));
        wait_ns(random_between(100, 600));
      end
      wait_case_done();
      check_idle_status($sformatf("reset_min trial %0d", trial));
      start_case("short");
      random_gaps(60);
    end

    // presetn alone released on both sides of the bound
    for (int trial = 0; trial < AGE_TRIALS; trial++) begin
      presetn_at_age(trial, AGE_FIRST_NS + trial * AGE_STEP_NS, PCLK_PERIOD * (((trial * 3) % 10) + 0.5) / 10.0, -1);
    end
    for (int residue = 0; residue < 3; residue++) begin
      presetn_at_age(AGE_TRIALS + residue, AGE_OLDEST_NS, PCLK_PERIOD - AGE_EARLY_NS, residue);
    end
    $display("reset_min: %0d presetn trials, %0d released within %0.1f ns of a sweep end, oldest reported %0.3f ns, youngest not reported %0.3f ns",
             presetn_trials, presetn_near, PRESETN_REPORT_NS + 40.0, oldest_reported, youngest_cleared);
    if (presetn_inside < 3 || presetn_outside < 3) begin
      fail($sformatf("reset_min: %0d age trials inside the %0.1f ns bound and %0d beyond it, expected 3 or more of each",
                     presetn_inside, PRESETN_REPORT_NS, presetn_outside));
    end
    wait_case_done();
    check_idle_status("reset_min");
  endtask

  // ==========================================================================
  // Run 11: end of an accumulator stall, to the cycle
  // ==========================================================================
  // The emitter of a sweep is held with beats 67 and 68 offered, so that the
  // next sweep's first step reaches the pass 3 row end of output 30 (degree
  // 7, order 2, step entry 872) before coefficient 30 of the last lane is
  // read. Beat 67 is then taken at edges around the one that just avoids the
  // stall, and every step period is checked to the cycle.
  localparam int HELD_BEAT      = 18 * (LANES - 1) + 15 - 2;
  localparam int ROW_END_OFFSET = 885;

  task automatic run_stallend();
    int offsets [5] = '{1, -1, 2, 0, 3};
    int trial;
    int targets;
    int target_sweep [MAX_STEPS];
    int target_step  [MAX_STEPS];
    int extra        [MAX_STEPS];
    int sweep;
    int first_step;
    int held;
    int start_edge;
    int row_end_edge;
    int take_edge;
    int period;
    int expected;
    reset_at_start();
    trial = 0;
    for (int round = 0; round < 2; round++) begin
      start_case(round == 0 ? "workload" : "short");

      // sweeps followed by a first step whose period can be measured
      targets = 0;
      for (int step = 1; step + 2 < case_steps; step++) begin
        extra[step] = 0;
        if (step_first[step]) begin
          target_sweep[targets] = step_sweep_end[step - 1] / LE_BEATS - 1;
          target_step[targets]  = step;
          targets               = targets + 1;
        end
      end
      extra[0] = 0;
      le_limit = (targets > 0) ? target_sweep[0] * LE_BEATS + HELD_BEAT : UNLIMITED;

      for (int target = 0; target < targets; target++) begin
        sweep      = target_sweep[target];
        first_step = target_step[target];
        held       = sweep * LE_BEATS + HELD_BEAT;

        // the step starts one edge before its successor's descriptor is taken
        wait (desc_generation == case_generation && desc_index > first_step + 1);
        @(negedge clk);
        start_edge   = desc_accept_cycle[first_step + 1] - 1;
        row_end_edge = start_edge + ROW_END_OFFSET;
        take_edge    = row_end_edge - 2 + offsets[trial % 5];
        expected     = take_edge + 2 - row_end_edge;
        extra[first_step] = (expected > 0) ? expected : 0;

        wait_until_cycle(take_edge - 1);
        if (le_generation != case_generation || le_index != held || !le_tvalid) begin
          abort($sformatf("stallend: beat %0d is not offered and waiting at edge %0d (le index %0d, le_tvalid %0d)",
                          held, take_edge - 1, le_index, le_tvalid));
        end
        le_limit = (target + 1 < targets) ? target_sweep[target + 1] * LE_BEATS + HELD_BEAT : UNLIMITED;
        wait (le_index > held);
        @(negedge clk);
        if (le_accept_cycle[held] != take_edge) begin
          abort($sformatf("stallend: beat %0d taken at edge %0d, planned %0d", held, le_accept_cycle[held], take_edge));
        end
        $display("stallend: case %s step %0d starts at edge %0d, row end in S0 at %0d, beat %0d taken at %0d, %0d frozen edges expected",
                 case_name, first_step, start_edge, row_end_edge, held, take_edge, extra[first_step]);
        trial = trial + 1;
      end
      wait_case_done();

      // a step's period is 960 cycles plus its frozen edges, and a first step
      // also waits 10 cycles for the last accumulator write before it
      for (int step = 1; step + 1 < case_steps; step++) begin
        period   = desc_accept_cycle[step + 1] - desc_accept_cycle[step];
        expected = (step_first[step] ? FIRST_STEP_CYCLES : STEP_CYCLES) + extra[step - 1];
        if (period != expected) begin
          fail($sformatf("stallend: case %s step %0d started %0d cycles after step %0d, expected %0d (%0d frozen edges)",
                         case_name, step, period, step - 1, expected, extra[step - 1]));
        end
      end
    end
    if (trial < 5) begin
      abort($sformatf("stallend: only %0d trials", trial));
    end
    check_idle_status("stallend");
    apb_expect(ADDRESS_EVENT, EVENT_SWEEP_DONE, "stallend: EVENT");
  endtask

  // ==========================================================================
  // Run 12: snapshot delivery edges
  // ==========================================================================
  // The first irq rise marks a delivery edge, and deliveries follow every
  // third pclk edge. STATUS and STEP_COUNT are read back to back, and reads
  // between the same two delivery edges must agree.
  bit irq_watch      = 1'b0;
  bit irq_sampled    = 1'b0;
  int irq_rises      = 0;
  int delivery_edge  = -1;

  function automatic int delivery_period(input int edge_index);
    return (edge_index - delivery_edge) / 3;
  endfunction

  always @(negedge pclk) begin : irq_rise_monitor
    if (irq_watch && apb_armed && !apb_in_reset && irq && !irq_sampled) begin
      if (delivery_edge < 0) begin
        delivery_edge <= pclk_cycle;
      end else if ((pclk_cycle - delivery_edge) % 3 != 0) begin
        fail($sformatf("snapshot: irq rose at pclk edge %0d, not a delivery edge (%0d + 3n)", pclk_cycle, delivery_edge));
      end
      irq_rises <= irq_rises + 1;
    end
    irq_sampled <= irq;
  end

  task automatic run_snapshot();
    logic [31:0] data;
    logic        error;
    logic [11:0] address;
    int          sample_edge;
    int          period;
    int          period_now;
    int          period_first_edge;
    bit          period_has_count;
    bit          period_has_status;
    logic [31:0] period_count;
    logic [31:0] period_status;
    int          last_count_edge;
    int          last_count_first;
    logic [31:0] last_count;
    int          covered;
    int          samples;
    reset_at_start();
    apb_write(ADDRESS_IRQ_ENABLE, EVENT_DESC_RSVD | EVENT_SWEEP_DONE, 1'b0);
    irq_watch = 1'b1;

    // a reserved bit on the first descriptor gives the first irq rise
    start_case("workload");
    desc_flip[0] = 32'h0000_0040;
    update_case();
    wait (delivery_edge >= 0);
    apb_write(ADDRESS_EVENT, EVENT_ALL, 1'b0);
    $display("snapshot: first delivery edge at pclk edge %0d", delivery_edge);

    period            = -1;
    period_first_edge = -1;
    period_has_count  = 1'b0;
    period_has_status = 1'b0;
    period_count      = '0;
    period_status     = '0;
    last_count_edge   = -1;
    last_count_first  = -1;
    last_count        = '0;
    covered           = 0;
    samples           = 0;
    @(posedge pclk);
    while (!case_done()) begin
      if (irq_sampled) begin
        apb_access_from_edge(ADDRESS_EVENT, 1'b1, EVENT_ALL, data, error);
        continue;
      end
      address = (random_between(0, 3) == 0) ? ADDRESS_STATUS : ADDRESS_STEP_COUNT;
      apb_access_from_edge(address, 1'b0, '0, data, error);
      sample_edge = apb_sample_edge;
      samples     = samples + 1;
      if (error !== 1'b0) begin
        fail($sformatf("snapshot: read of %h with pslverr", address));
      end

      // reads between the same two delivery edges come from one snapshot
      period_now = delivery_period(sample_edge);
      if (period_now != period) begin
        period            = period_now;
        period_first_edge = sample_edge;
        period_has_count  = 1'b0;
        period_has_status = 1'b0;
      end
      if (address == ADDRESS_STEP_COUNT) begin
        if (period_has_count && data !== period_count) begin
          fail($sformatf("snapshot: STEP_COUNT %0d at pclk edge %0d and %0d at %0d, with no delivery edge between",
                         period_count, period_first_edge, data, sample_edge));
        end
        period_has_count = 1'b1;
        period_count     = data;
      end else begin
        if (period_has_status && data !== period_status) begin
          fail($sformatf("snapshot: STATUS %h at pclk edge %0d and %h at %0d, with no delivery edge between",
                         period_status, period_first_edge, data, sample_edge));
        end
        period_has_status = 1'b1;
        period_status     = data;
      end
      if (period_has_count && period_has_status) begin
        if (period_count == 0 ? period_status[15:8] !== 8'h00
                              : period_status[15:8] !== history_tag[(period_count - 1) % HISTORY_STEPS]) begin
          fail($sformatf("snapshot: STATUS %h and STEP_COUNT %0d between the same delivery edges disagree",
                         period_status, period_count));
        end
      end

      // An increase first seen in the period after a read at its last edge,
      // with an earlier read in that period, is one that an early STEP_COUNT
      // would have shown against that earlier read.
      if (address == ADDRESS_STEP_COUNT) begin
        if (last_count_edge >= 0 && data < last_count) begin
          fail($sformatf("snapshot: STEP_COUNT went back from %0d to %0d", last_count, data));
        end
        if (last_count_edge >= 0 && data > last_count && period == delivery_period(last_count_edge) + 1 &&
            (last_count_edge - delivery_edge) % 3 == 2 && last_count_first < last_count_edge) begin
          covered = covered + 1;
        end
        last_count_edge  = sample_edge;
        last_count_first = period_first_edge;
        last_count       = data;
      end

      // now and then an idle cycle, to move the reads against the deliveries
      if (random_between(0, 4) == 0) begin
        @(posedge pclk);
      end
      kick_watchdog();
    end
    irq_watch = 1'b0;
    wait_case_done();
    $display("snapshot: %0d reads, %0d irq rises on delivery edges, %0d STEP_COUNT increases seen across a covered delivery edge",
             samples, irq_rises, covered);
    if (irq_rises < 2) begin
      fail($sformatf("snapshot: only %0d irq rises, so the delivery period was not checked", irq_rises));
    end
    if (covered < 3) begin
      fail($sformatf("snapshot: only %0d increases seen across a covered delivery edge", covered));
    end
    check_idle_status("snapshot");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    run_name        = $sformatf("test=%s,seed=%0d", test_name, seed);
    sequence_random = xorshift(seed * 32'h9E37_79B9 + 32'h1);
    op_random       = op_random ^ seed;
    mp_random       = mp_random ^ (seed << 3);
    desc_random     = desc_random ^ (seed << 7);
    le_random       = le_random ^ (seed << 11);
    $display("m2l_tb: %s, clk period %0.3f ns, pclk period %0.3f ns", run_name, clk_period, PCLK_PERIOD);
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "stalls":     run_stalls();
      "emitwait":   run_emitwait();
      "malformed":  run_malformed();
      "apb":        run_apb();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_min":  run_reset_min();
      "stallend":   run_stallend();
      "snapshot":   run_snapshot();
      default:      abort({"unknown +test=", test_name});
    endcase
    $display("m2l_tb summary: %s, %0d clk cycles, %0d le beats checked, %0d APB accesses, %0d errors",
             run_name, cycle, le_beats_checked, apb_accesses, error_count);
    finish_run();
  end

endmodule
