// ============================================================================
// lane_tb.sv  Self-checking unit testbench of one lane
// ============================================================================

module lane_tb;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic        rst;
  logic        scan_en;
  logic        stall;
  logic        hub_valid;
  logic [31:0] hub_entry;
  logic [1:0]  hub_pass;
  logic        hub_conj;
  logic        hub_row_start;
  logic        hub_row_end;
  logic        hub_first;
  logic [6:0]  hub_read_addr;
  logic [5:0]  hub_out_index;
  logic        load_write;
  logic [5:0]  load_index;
  logic [35:0] load_data;
  logic        emit_read;
  logic [5:0]  emit_index;
  logic [63:0] emit_data;

  m2l_lane dut (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .stall        (stall),
      .hub_valid    (hub_valid),
      .hub_entry    (hub_entry),
      .hub_pass     (hub_pass),
      .hub_conj     (hub_conj),
      .hub_row_start(hub_row_start),
      .hub_row_end  (hub_row_end),
      .hub_first    (hub_first),
      .hub_read_addr(hub_read_addr),
      .hub_out_index(hub_out_index),
      .load_write   (load_write),
      .load_index   (load_index),
      .load_data    (load_data),
      .emit_read    (emit_read),
      .emit_index   (emit_index),
      .emit_data    (emit_data)
  );

  // ==========================================================================
  // Program of hub items
  // ==========================================================================

  localparam logic [2:0] ITEM_ENTRY       = 3'd0;
  localparam logic [2:0] ITEM_START_LOADS = 3'd1;
  localparam logic [2:0] ITEM_WAIT_LOADS  = 3'd2;
  localparam logic [2:0] ITEM_START_EMIT  = 3'd3;
  localparam logic [2:0] ITEM_WAIT_EMIT   = 3'd4;

  localparam int PASS_GAP    = 6;
  localparam int EMIT_GAP    = 8;
  localparam int MAX_CYCLES  = 400000;

  typedef struct packed {
    logic [2:0]  action;
    logic        valid;
    logic [31:0] entry;
    logic [1:0]  pass;
    logic        conj;
    logic        row_start;
    logic        row_end;
    logic        first;
    logic [6:0]  read_addr;
    logic [5:0]  out_index;
    logic [35:0] expected_word;
    logic [63:0] expected_accum;
  } item_t;

  typedef struct packed {
    logic [5:0]  index;
    logic [35:0] data;
  } load_t;

  typedef struct packed {
    logic [5:0]  index;
    logic [63:0] data;
  } emit_t;

  item_t program_items[$];
  load_t load_plan[$];
  emit_t emit_plan[$];

  // ==========================================================================
  // Reference state, updated in program order
  // ==========================================================================

  logic [35:0] bank_model [108];
  bit          bank_known [108];
  logic [63:0] accum_model [36];
  int          known_list[$];

  // Coverage of the cases the bench must reach
  int count_tie_even;
  int count_tie_odd;
  int count_saturate_high;
  int count_saturate_low;
  int count_full_scale;
  int count_conj;
  int count_single_entry_rows;
  int count_stall_after_bank_read;
  int count_long_stall_after_bank_read;
  int count_stall_withheld_after_accum_read;
  int count_stall_on_pass_write;
  int count_stall_on_accum_write;
  int count_load_in_stall;
  int count_load_deferred;
  int count_emit_in_stall;
  int count_emit_with_traffic;
  int count_pass_writes;
  int count_accum_writes;
  int count_emits;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // ==========================================================================
  // Exact arithmetic
  // ==========================================================================

  function automatic longint signed_part(logic [35:0] word, int part);
    logic [17:0] bits;
    bits = part == 0 ? word[17:0] : word[35:18];
    return longint'(signed'(bits));
  endfunction

  function automatic longint operator_part(logic [31:0] entry, int part);
    logic [15:0] bits;
    bits = part == 0 ? entry[15:0] : entry[31:16];
    return longint'(signed'(bits));
  endfunction

  // v / 2^shift, nearest, ties to even, clamped to 18 bits
  function automatic longint round_pass(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder == half) begin
      if (quotient[0]) begin
        count_tie_odd++;
      end else begin
        count_tie_even++;
      end
    end
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    if (quotient > 131071) begin
      count_saturate_high++;
      quotient = 131071;
    end
    if (quotient < -131072) begin
      count_saturate_low++;
      quotient = -131072;
    end
    return quotient;
  endfunction

  // ==========================================================================
  // Stimulus values
  // ==========================================================================

  function automatic logic [17:0] data_value();
    int choice;
    choice = random_below(10);
    if (choice < 2) begin
      return 18'h20000;
    end else if (choice < 3) begin
      return 18'h1FFFF;
    end else if (choice < 5) begin
      return 18'(random_below(512) - 256) | 18'd1;
    end else begin
      return 18'(random32());
    end
  endfunction

  function automatic logic [15:0] operator_value();
    int choice;
    choice = random_below(20);
    case (choice)
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      2:       return 16'h2000;
      3:       return 16'hE000;
      4:       return 16'h0800;
      5:       return 16'h0000;
      6:       return 16'hFFFF;
      7:       return 16'h0001;
      default: return 16'(random32());
    endcase
  endfunction

  // One-part operator of half weight, so that an odd source term rounds
  // on a tie
  function automatic logic [31:0] tie_operator(int pass);
    logic [15:0] half_weight;
    half_weight = pass == 2 ? 16'h0800 : 16'h2000;
    if (random32() & 1) begin
      half_weight = 16'(-half_weight);
    end
    if (random32() & 1) begin
      return {16'd0, half_weight};
    end
    return {half_weight, 16'd0};
  endfunction

  function automatic logic [31:0] full_scale_operator();
    logic [15:0] real_part;
    logic [15:0] imag_part;
    real_part = (random32() & 1) ? 16'h8000 : 16'h7FFF;
    imag_part = (random32() & 1) ? 16'h8000 : 16'h7FFF;
    return {imag_part, real_part};
  endfunction

  // ==========================================================================
  // Program generation
  // ==========================================================================

  function automatic item_t empty_item(logic [2:0] action);
    item_t item;
    item        = '0;
    item.action = action;
    return item;
  endfunction

  task automatic add_bubbles(int count);
    for (int i = 0; i < count; i++) begin
      program_items.push_back(empty_item(ITEM_ENTRY));
    end
  endtask

  task automatic start_loads(bit wait_for_loads);
    for (int i = 0; i < 36; i++) begin
      load_t load;
      load.index = 6'(i);
      load.data  = {data_value(), data_value()};
      load_plan.push_back(load);
      bank_model[i] = load.data;
      bank_known[i] = 1'b1;
    end
    program_items.push_back(empty_item(ITEM_START_LOADS));
    if (wait_for_loads) begin
      program_items.push_back(empty_item(ITEM_WAIT_LOADS));
    end
  endtask

  task automatic start_emit();
    for (int i = 0; i < 36; i++) begin
      emit_t emit;
      emit.index = 6'(i);
      emit.data  = accum_model[i];
      emit_plan.push_back(emit);
    end
    program_items.push_back(empty_item(ITEM_START_EMIT));
  endtask

  // Words of one region that hold a known value
  task automatic collect_known(int base);
    known_list.delete();
    for (int i = 0; i < 36; i++) begin
      if (bank_known[base + i]) begin
        known_list.push_back(i);
      end
    end
  endtask

  task automatic add_row(int pass, bit first, int out_index, int forced_input);
    int          base;
    int          length;
    int          style;
    longint      sum_real;
    longint      sum_imag;
    longint      result_real;
    longint      result_imag;
    item_t       item;
    logic [31:0] accum_real;
    logic [31:0] accum_imag;

    base = pass == 1 ? 0 : (pass == 2 ? 36 : 72);
    collect_known(base);
    style = random_below(10);
    if (style < 2) begin
      length = 1 + random_below(2);
    end else if (style < 3) begin
      length = 15;
    end else begin
      length = 1 + random_below(15);
    end
    if (length == 1) begin
      count_single_entry_rows++;
    end

    sum_real = 0;
    sum_imag = 0;
    for (int position = 0; position < length; position++) begin
      int          input_index;
      logic [35:0] word;
      longint      wr;
      longint      wi;
      longint      sr;
      longint      si;

      // Rare bubble inside a row
      if (position > 0 && random_below(50) == 0) begin
        add_bubbles(1);
      end

      item = empty_item(ITEM_ENTRY);
      if (position == 0 && forced_input >= 0) begin
        input_index = forced_input;
      end else begin
        input_index = known_list[random_below(known_list.size())];
      end
      word = bank_model[base + input_index];
      if (style < 2) begin
        item.entry = tie_operator(pass);
      end else if (style < 3) begin
        item.entry = full_scale_operator();
      end else begin
        item.entry = {operator_value(), operator_value()};
      end
      item.valid     = 1'b1;
      item.pass      = 2'(pass);
      item.conj      = random_below(3) == 0;
      item.row_start = position == 0;
      item.row_end   = position == length - 1;
      item.first     = first;
      item.read_addr = 7'(base + input_index);
      item.out_index = 6'(out_index);
      if (item.conj) begin
        count_conj++;
      end

      wr = operator_part(item.entry, 0);
      wi = operator_part(item.entry, 1);
      sr = signed_part(word, 0);
      si = signed_part(word, 1);
      if ((wr == -32768 || wi == -32768) && (sr == -131072 || si == -131072)) begin
        count_full_scale++;
      end
      if (item.conj) begin
        sum_real += wr * sr + wi * si;
        sum_imag += wi * sr - wr * si;
      end else begin
        sum_real += wr * sr - wi * si;
        sum_imag += wi * sr + wr * si;
      end

      // Row end carries the expected result
      if (item.row_end) begin
        result_real = round_pass(sum_real, pass == 2 ? 12 : 14);
        result_imag = round_pass(sum_imag, pass == 2 ? 12 : 14);
        item.expected_word = {18'(result_imag), 18'(result_real)};
        if (pass == 3) begin
          accum_real = first ? 32'(result_real) : accum_model[out_index][31:0] + 32'(result_real);
          accum_imag = first ? 32'(result_imag) : accum_model[out_index][63:32] + 32'(result_imag);
          accum_model[out_index] = {accum_imag, accum_real};
          item.expected_accum    = {accum_imag, accum_real};
        end else begin
          bank_model[base + 36 + out_index] = item.expected_word;
          bank_known[base + 36 + out_index] = 1'b1;
        end
      end
      program_items.push_back(item);
    end
  endtask

  // Random order of the 36 output indices
  int order[36];

  task automatic shuffle_order();
    for (int i = 0; i < 36; i++) begin
      order[i] = i;
    end
    for (int i = 35; i > 0; i--) begin
      int other;
      int value;
      other        = random_below(i + 1);
      value        = order[i];
      order[i]     = order[other];
      order[other] = value;
    end
  endtask

  task automatic add_step(bit first, bit last, bit emit_pending);
    int rows;
    int last_output;
    int output_index;

    // Pass 1 from the source vector
    rows = 8 + random_below(8);
    for (int row = 0; row < rows; row++) begin
      last_output = random_below(36);
      add_row(1, first, last_output, -1);
    end

    // Next vector once pass 1 has issued its last read
    if (!last) begin
      start_loads(1'b0);
    end
    add_bubbles(PASS_GAP);

    // Pass 2 from the pass 1 vector, its first read right after the gap
    rows = 8 + random_below(8);
    for (int row = 0; row < rows; row++) begin
      output_index = random_below(36);
      add_row(2, first, output_index, row == 0 ? last_output : -1);
    end
    last_output = output_index;
    add_bubbles(PASS_GAP);

    // Pass 3 into the local accumulator, distinct outputs
    if (emit_pending) begin
      program_items.push_back(empty_item(ITEM_WAIT_EMIT));
    end
    shuffle_order();
    rows = first ? 36 : 10 + random_below(16);
    for (int row = 0; row < rows; row++) begin
      add_row(3, first, order[row], row == 0 ? last_output : -1);
    end
    add_bubbles(random_below(4));
    program_items.push_back(empty_item(ITEM_WAIT_LOADS));
  endtask

  task automatic build_program();
    start_loads(1'b1);

    // Sweep of four steps
    add_step(1'b1, 1'b0, 1'b0);
    add_step(1'b0, 1'b0, 1'b0);
    add_step(1'b0, 1'b0, 1'b0);
    add_step(1'b0, 1'b0, 1'b0);
    add_bubbles(EMIT_GAP);
    start_emit();

    // Sweep of three steps, emitted at the end
    add_step(1'b1, 1'b0, 1'b1);
    add_step(1'b0, 1'b0, 1'b0);
    add_step(1'b0, 1'b1, 1'b0);
    add_bubbles(EMIT_GAP);
    start_emit();
    program_items.push_back(empty_item(ITEM_WAIT_EMIT));
    add_bubbles(12);
  endtask

  // ==========================================================================
  // Cycle model
  // ==========================================================================

  item_t hub_item;
  item_t shadow [4:10];
  int    loads_released;
  int    loads_issued;
  int    emits_released;
  int    emits_issued;
  int    errors;
  int    cycle;
  int    stall_mode;
  int    stall_burst;
  bit    emit_check;
  emit_t emit_expected;
  bit    previous_bank_read;
  bit    previous_accum_read;
  int    stall_run;
  bit    stall_after_read;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Next hub item at an unfrozen edge
  function automatic item_t next_hub_item();
    item_t item;
    while (program_items.size() > 0) begin
      item = program_items[0];
      case (item.action)
        ITEM_START_LOADS: begin
          loads_released += 36;
          void'(program_items.pop_front());
        end
        ITEM_START_EMIT: begin
          emits_released += 36;
          void'(program_items.pop_front());
        end
        ITEM_WAIT_LOADS: begin
          if (loads_issued < loads_released) begin
            return empty_item(ITEM_ENTRY);
          end
          void'(program_items.pop_front());
        end
        ITEM_WAIT_EMIT: begin
          if (emits_issued < emits_released || emit_check) begin
            return empty_item(ITEM_ENTRY);
          end
          void'(program_items.pop_front());
        end
        default: begin
          return program_items.pop_front();
        end
      endcase
    end
    return empty_item(ITEM_ENTRY);
  endfunction

  function automatic bit pass_write_due(bit stall_value);
    return shadow[9].valid && shadow[9].row_end && shadow[9].pass != 2'd3 && !stall_value;
  endfunction

  function automatic bit accum_read_due(bit stall_value);
    return shadow[9].valid && shadow[9].row_end && shadow[9].pass == 2'd3 && !shadow[9].first && !stall_value;
  endfunction

  function automatic bit accum_write_due(bit stall_value);
    return shadow[10].valid && shadow[10].row_end && shadow[10].pass == 2'd3 && !stall_value;
  endfunction

  function automatic bit choose_stall();
    if (stall_burst > 0) begin
      stall_burst--;
      return 1'b1;
    end
    if (random_below(100) < stall_mode) begin
      stall_burst = random_below(4);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Effects of the rising edge that ended the previous cycle
  task automatic commit_edge();
    if (emit_read) begin
      emit_check    = 1'b1;
      emit_expected = emit_plan.pop_front();
      emits_issued++;
    end else begin
      emit_check = 1'b0;
    end
    if (load_write) begin
      loads_issued++;
    end
    if (!stall) begin
      for (int stage = 10; stage > 4; stage--) begin
        shadow[stage] = shadow[stage-1];
      end
      shadow[4] = hub_item;
      hub_item  = next_hub_item();
    end
    if (cycle % 499 == 0) begin
      stall_mode = (random_below(8) == 0) ? 0 : 10 + random_below(50);
    end
  endtask

  // Inputs of the new cycle
  task automatic drive_inputs();
    bit stall_value;
    bit pass_write;
    bit accum_read;

    // The lane uses a pass 3 accumulator read in the next cycle without a
    // holding register, and the block never stalls that cycle (m2l
    // Multipole-to-Local Translation Engine, section 6.2), so a stall drawn
    // for it is withheld.
    stall_value = choose_stall();
    if (stall_value && previous_accum_read) begin
      stall_value = 1'b0;
      count_stall_withheld_after_accum_read++;
    end
    pass_write  = pass_write_due(stall_value);
    accum_read  = accum_read_due(stall_value);

    // Coverage of stall alignments
    if (stall_value && previous_bank_read) begin
      count_stall_after_bank_read++;
    end
    if (stall_value && shadow[9].valid && shadow[9].row_end && shadow[9].pass != 2'd3) begin
      count_stall_on_pass_write++;
    end
    if (stall_value && accum_write_due(1'b0)) begin
      count_stall_on_accum_write++;
    end
    if (stall_value && stall_run == 0) begin
      stall_after_read = previous_bank_read;
    end
    stall_run = stall_value ? stall_run + 1 : 0;
    if (stall_run == 3 && stall_after_read) begin
      count_long_stall_after_bank_read++;
    end

    stall         = stall_value;
    hub_valid     = hub_item.valid;
    hub_entry     = hub_item.entry;
    hub_pass      = hub_item.pass;
    hub_conj      = hub_item.conj;
    hub_row_start = hub_item.row_start;
    hub_row_end   = hub_item.row_end;
    hub_first     = hub_item.first;
    hub_read_addr = hub_item.read_addr;
    hub_out_index = hub_item.out_index;

    // Loader, never in a pass write cycle
    load_write = 1'b0;
    load_index = 6'(random32());
    load_data  = 36'({random32(), random32()});
    if (loads_issued < loads_released) begin
      if (pass_write) begin
        count_load_deferred++;
      end else if (random_below(4) != 0) begin
        load_write = 1'b1;
        load_index = load_plan[0].index;
        load_data  = load_plan[0].data;
        void'(load_plan.pop_front());
        if (stall_value) begin
          count_load_in_stall++;
        end
      end
    end

    // Emitter, never in a pass read cycle
    emit_read  = 1'b0;
    emit_index = 6'(random32());
    if (emits_issued < emits_released && !accum_read && random_below(3) != 0) begin
      emit_read  = 1'b1;
      emit_index = emit_plan[0].index;
      if (stall_value) begin
        count_emit_in_stall++;
      end
      if (shadow[4].valid || shadow[7].valid) begin
        count_emit_with_traffic++;
      end
    end

    previous_bank_read  = hub_item.valid && !stall_value;
    previous_accum_read = accum_read;
  endtask

  // Macro pins in the current cycle
  task automatic check_pins();
    bit    pass_write;
    bit    accum_read;
    bit    accum_write;
    item_t writer;

    pass_write  = pass_write_due(stall);
    accum_read  = accum_read_due(stall);
    accum_write = accum_write_due(stall);

    // Working bank read
    if (dut.u_working_bank.read_enable !== (hub_valid && !stall)) begin
      fail("working bank read enable");
    end else if (hub_valid && !stall && dut.u_working_bank.read_addr !== hub_read_addr) begin
      fail("working bank read address");
    end

    // Working bank write
    writer = shadow[9];
    if (pass_write) begin
      count_pass_writes++;
      if (dut.u_working_bank.write_enable !== 1'b1) begin
        fail("pass write missing");
      end else if (dut.u_working_bank.write_addr !== 7'((writer.pass == 2'd1 ? 36 : 72) + writer.out_index)) begin
        fail($sformatf("pass write address %0d", dut.u_working_bank.write_addr));
      end else if (dut.u_working_bank.write_data !== {28'd0, writer.expected_word}) begin
        fail($sformatf("pass %0d word %0d: got %h expected %h", writer.pass, writer.out_index, dut.u_working_bank.write_data, writer.expected_word));
      end else if (dut.u_working_bank.write_mask !== {28'd0, {36{1'b1}}}) begin
        fail("working bank write mask");
      end
    end else if (load_write) begin
      if (dut.u_working_bank.write_enable !== 1'b1 || dut.u_working_bank.write_addr !== {1'b0, load_index} || dut.u_working_bank.write_data !== {28'd0, load_data}) begin
        fail("load write");
      end
    end else if (dut.u_working_bank.write_enable !== 1'b0) begin
      fail("unexpected working bank write");
    end

    // Local-accumulator read
    if (accum_read) begin
      if (dut.u_accumulator_bank.read_enable !== 1'b1 || dut.u_accumulator_bank.read_addr !== shadow[9].out_index) begin
        fail("accumulator read");
      end
    end else if (emit_read) begin
      if (dut.u_accumulator_bank.read_enable !== 1'b1 || dut.u_accumulator_bank.read_addr !== emit_index) begin
        fail("emitter read");
      end
    end else if (dut.u_accumulator_bank.read_enable !== 1'b0) begin
      fail("unexpected accumulator read");
    end

    // Local-accumulator write
    writer = shadow[10];
    if (accum_write) begin
      count_accum_writes++;
      if (dut.u_accumulator_bank.write_enable !== 1'b1 || dut.u_accumulator_bank.write_addr !== writer.out_index) begin
        fail("accumulator write missing");
      end else if (dut.u_accumulator_bank.write_data !== writer.expected_accum) begin
        fail($sformatf("accumulator %0d: got %h expected %h", writer.out_index, dut.u_accumulator_bank.write_data, writer.expected_accum));
      end
    end else if (dut.u_accumulator_bank.write_enable !== 1'b0) begin
      fail("unexpected accumulator write");
    end

    // Emitter data, one cycle after its read
    if (emit_check) begin
      count_emits++;
    end
    if (emit_check && emit_data !== emit_expected.data) begin
      fail($sformatf("emitted %0d: got %h expected %h", emit_expected.index, emit_data, emit_expected.data));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic require(int count, string name);
    $display("COVER %-28s %0d", name, count);
    if (count == 0) begin
      fail({"case not reached: ", name});
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ seed;
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    stall_mode  = 30;
    stall_burst = 0;
    build_program();
    $display("lane_tb: seed %0d, %0d program items", seed, program_items.size());

    // Reset with the stall held high, so that only the reset opens the gates
    hub_item = empty_item(ITEM_ENTRY);
    for (int stage = 4; stage <= 10; stage++) begin
      shadow[stage] = empty_item(ITEM_ENTRY);
    end
    scan_en    = 1'b0;
    rst        = 1'b1;
    load_write = 1'b0;
    emit_read  = 1'b0;
    hub_valid  = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      stall = 1'b1;
    end
    @(negedge clk);
    rst   = 1'b0;
    stall = 1'b0;

    // One cycle a loop, inputs set at the falling edge
    cycle = 0;
    while (program_items.size() > 0 || emit_check || loads_issued < loads_released || emits_issued < emits_released) begin
      #0.1;
      check_pins();
      @(negedge clk);
      cycle++;
      commit_edge();
      drive_inputs();
      if (cycle > MAX_CYCLES) begin
        fail("watchdog");
        break;
      end
    end
    for (int i = 0; i < 12; i++) begin
      #0.1;
      check_pins();
      @(negedge clk);
      cycle++;
      commit_edge();
      drive_inputs();
    end

    require(count_tie_even, "tie, even quotient");
    require(count_tie_odd, "tie, odd quotient");
    require(count_saturate_high, "saturation high");
    require(count_saturate_low, "saturation low");
    require(count_full_scale, "full scale operator and data");
    require(count_conj, "conjugate entries");
    require(count_single_entry_rows, "single-entry rows");
    require(count_stall_after_bank_read, "stall after bank read");
    require(count_long_stall_after_bank_read, "long stall after bank read");
    require(count_stall_withheld_after_accum_read, "stall withheld after accumulator read");
    require(count_stall_on_pass_write, "stall on pass write");
    require(count_stall_on_accum_write, "stall on accumulator write");
    require(count_load_in_stall, "load during stall");
    require(count_load_deferred, "load deferred by pass write");
    require(count_emit_in_stall, "emit during stall");
    require(count_emit_with_traffic, "emit beside pipeline traffic");
    require(count_pass_writes, "pass writes checked");
    require(count_accum_writes, "accumulator writes checked");
    require(count_emits, "emitted words checked");

    $display("lane_tb: %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
