// Self-checking top-level testbench of the Silvereye-JD joint detector
`timescale 1ns/1ps

module jd_tb;

  localparam int SLOT_CHIPS = 864;
  localparam int PLAN = 96;
  localparam int AXI_IDS = 1024;
  localparam int REGS = 12;
  localparam logic [31:0] EMPTY = 32'hDEAD_BEEF;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SIZE = 12'h008;
  localparam logic [11:0] ADDR_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_NOISE = 12'h010;
  localparam logic [11:0] ADDR_SCRAMBLE = 12'h014;
  localparam logic [11:0] ADDR_MIDAMBLE0 = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h028;
  localparam logic [11:0] ADDR_SLOTS = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4A44_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // pacing of the streams
  localparam int FAST = 0;
  localparam int RANDOM = 1;
  localparam int RATE = 2;
  localparam int STRETCH = 3;
  localparam int HOLD = 4;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic samp_valid;
  wire samp_ready;
  logic [15:0] samp_data;
  logic chest_valid;
  wire chest_ready;
  logic [23:0] chest_data;
  wire sym_valid;
  logic sym_ready;
  wire [15:0] sym_data;
  wire [3:0] sym_code;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire cfg_clk_out;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // BENCH_LANES builds a bench for another lane count (throughput runs only)
`ifdef BENCH_LANES
  joint_detector #(
    .LANES(`BENCH_LANES)
  ) dut (
`else
  joint_detector dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .samp_valid(samp_valid),
    .samp_ready(samp_ready),
    .samp_data(samp_data),
    .chest_valid(chest_valid),
    .chest_ready(chest_ready),
    .chest_data(chest_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_code(sym_code),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_clk_out(cfg_clk_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_root;
  real period_ns;
  int errors;
  int cycle;
  int max_cycles;
  int idle_limit;
  int last_activity;
  real core_rise_time;
  real core_fall_time;
  event tick;

  // $finish lets the current time step run on, so after a verdict nothing else is printed.
  bit stopping;

  function automatic void note(string message);
    if (!stopping)
      $display("%s", message);
  endfunction

  function automatic void error(string message);
    if (stopping)
      return;
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 30)
      $display("further errors are counted but not shown");
  endfunction

  function automatic void finish_now(string message);
    if (stopping)
      return;
    error(message);
    stopping = 1;
    $display("%0d errors", errors);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  // Case vectors
  logic [31:0] slot_mem [1024];
  logic [31:0] samp_mem [32768];
  logic [31:0] chest_mem [16384];
  logic [31:0] expect_mem [16384];
  int slot_fill;
  int samp_fill;
  int chest_fill;
  int expect_fill;
  int case_count;
  string case_name [4];
  int case_slots [4];
  int case_slot_base [4];
  int case_samp_base [4];
  int case_chest_base [4];
  int case_expect_base [4];

  function automatic void check_loaded(string path, int count, int stride, int base, int size,
                                       logic [31:0] last, logic [31:0] after);
    if (count <= 0 || base + 1 + stride * count >= size)
      finish_now($sformatf("cannot read %s", path));
    if (last == EMPTY || after != EMPTY)
      finish_now($sformatf("%s does not hold the %0d words that its first word announces", path,
                           1 + stride * count));
  endfunction

  // counts that do not fit are caught before they index anything
  function automatic int fitted(logic [31:0] count, int stride, int base, int size);
    if (count == EMPTY || count > size || base + 1 + stride * count >= size)
      return 0;
    return count;
  endfunction

  task automatic load_case(input string name, output int id);
    string folder;
    int chips;
    int estimates;
    int symbols;
    int estimate_sum;
    int symbol_sum;
    folder = {case_root, "/", name, "/"};
    id = case_count++;
    case_name[id] = name;
    case_slot_base[id] = slot_fill;
    case_samp_base[id] = samp_fill;
    case_chest_base[id] = chest_fill;
    case_expect_base[id] = expect_fill;

    $readmemh({folder, "slots.hex"}, slot_mem, slot_fill);
    case_slots[id] = fitted(slot_mem[slot_fill], 16, slot_fill, $size(slot_mem));
    check_loaded({folder, "slots.hex"}, case_slots[id], 16, slot_fill, $size(slot_mem),
                 slot_mem[slot_fill + 16 * case_slots[id]], slot_mem[slot_fill + 16 * case_slots[id] + 1]);
    if (stopping)
      return;
    $readmemh({folder, "samp.hex"}, samp_mem, samp_fill);
    chips = fitted(samp_mem[samp_fill], 1, samp_fill, $size(samp_mem));
    check_loaded({folder, "samp.hex"}, chips, 1, samp_fill, $size(samp_mem),
                 samp_mem[samp_fill + chips], samp_mem[samp_fill + chips + 1]);
    if (stopping)
      return;
    $readmemh({folder, "chest.hex"}, chest_mem, chest_fill);
    estimates = fitted(chest_mem[chest_fill], 1, chest_fill, $size(chest_mem));
    check_loaded({folder, "chest.hex"}, estimates, 1, chest_fill, $size(chest_mem),
                 chest_mem[chest_fill + estimates], chest_mem[chest_fill + estimates + 1]);
    if (stopping)
      return;
    $readmemh({folder, "expect.hex"}, expect_mem, expect_fill);
    symbols = fitted(expect_mem[expect_fill], 1, expect_fill, $size(expect_mem));
    check_loaded({folder, "expect.hex"}, symbols, 1, expect_fill, $size(expect_mem),
                 expect_mem[expect_fill + symbols], expect_mem[expect_fill + symbols + 1]);

    estimate_sum = 0;
    symbol_sum = 0;
    for (int s = 0; s < case_slots[id]; s++) begin
      estimate_sum += slot_word(id, s, 0) * slot_word(id, s, 1);
      symbol_sum += slot_word(id, s, 13);
    end
    if (chips != SLOT_CHIPS * case_slots[id] || estimates != estimate_sum || symbols != symbol_sum)
      finish_now($sformatf("case %s: word counts disagree with slots.hex", name));

    slot_fill += 1 + 16 * case_slots[id];
    samp_fill += 1 + chips;
    chest_fill += 1 + estimates;
    expect_fill += 1 + symbols;
    note($sformatf("case %s: %0d slots, %0d soft symbols", name, case_slots[id], symbols));
  endtask

  function automatic int slot_word(int id, int slot, int index);
    return slot_mem[case_slot_base[id] + 1 + 16 * slot + index];
  endfunction

  // Slot plan
  // Every slot the bench sends is an entry: its register image, where its
  // vectors lie, and what happened to it.
  int plan_len;
  logic [31:0] plan_regs [PLAN][10];
  int plan_k [PLAN];
  int plan_samp_base [PLAN];
  int plan_chest_base [PLAN];
  int plan_chest_words [PLAN];
  int plan_expect_base [PLAN];
  int plan_sym_count [PLAN];
  bit plan_check [PLAN];
  bit plan_probe [PLAN];
  bit plan_abandoned [PLAN];
  int plan_chips [PLAN];
  int plan_chest [PLAN];
  int plan_syms [PLAN];
  int plan_bad [PLAN];
  int plan_first_chip [PLAN];
  int plan_last_chip [PLAN];
  int plan_first_chest [PLAN];
  int plan_last_chest [PLAN];
  int plan_last_sym [PLAN];
  int plan_chip_at [PLAN];
  int plan_hold [PLAN];

  function automatic int plan_entry(logic [31:0] ctrl, logic [31:0] size, logic [31:0] shift,
                                    logic [31:0] noise, logic [31:0] scramble, logic [31:0] midamble [4],
                                    int samp_base, int chest_base, int expect_base, bit check);
    int e;
    e = plan_len++;
    if (plan_len > PLAN)
      finish_now("slot plan is full");
    plan_regs[e][1] = ctrl;
    plan_regs[e][2] = size;
    plan_regs[e][3] = shift;
    plan_regs[e][4] = noise;
    plan_regs[e][5] = scramble;
    for (int n = 0; n < 4; n++)
      plan_regs[e][6 + n] = midamble[n];
    plan_k[e] = int'(size[4:0]);
    plan_samp_base[e] = samp_base;
    plan_chest_base[e] = chest_base;
    plan_chest_words[e] = size[4:0] * size[13:8];
    plan_expect_base[e] = expect_base;
    plan_sym_count[e] = ctrl[0] ? 44 * size[4:0] : 0;
    plan_check[e] = check;
    plan_probe[e] = 0;
    plan_abandoned[e] = 0;
    plan_chips[e] = 0;
    plan_chest[e] = 0;
    plan_syms[e] = 0;
    plan_bad[e] = 0;
    plan_chip_at[e] = -1;
    plan_hold[e] = -1;
    return e;
  endfunction

  // One slot of a case. A dropped copy has ENABLE cleared and expects no symbols.
  function automatic int plan_case_slot(int id, int slot, bit drop);
    int chest_offset;
    int expect_offset;
    int e;
    logic [31:0] midamble [4];
    chest_offset = 0;
    expect_offset = 0;
    for (int s = 0; s < slot; s++) begin
      chest_offset += slot_word(id, s, 0) * slot_word(id, s, 1);
      expect_offset += slot_word(id, s, 13);
    end
    for (int n = 0; n < 4; n++)
      midamble[n] = slot_word(id, slot, 9 + n);
    e = plan_entry({30'd0, slot_word(id, slot, 2) != 0, slot_word(id, slot, 3) != 0 && !drop},
                   {18'd0, 6'(slot_word(id, slot, 1)), 3'd0, 5'(slot_word(id, slot, 0))},
                   {11'd0, 5'(slot_word(id, slot, 6)), 3'd0, 5'(slot_word(id, slot, 5)), 3'd0,
                    5'(slot_word(id, slot, 4))},
                   slot_word(id, slot, 7), slot_word(id, slot, 8), midamble,
                   case_samp_base[id] + 1 + SLOT_CHIPS * slot, case_chest_base[id] + 1 + chest_offset,
                   case_expect_base[id] + 1 + expect_offset, 1);
    if (!drop && plan_sym_count[e] != slot_word(id, slot, 13))
      finish_now($sformatf("case %s slot %0d: symbol count disagrees with K", case_name[id], slot));
    return e;
  endfunction

  // For a slot whose results are not known, only the code order of its symbols is checked.
  function automatic int plan_unchecked(logic [31:0] ctrl, logic [31:0] size, logic [31:0] shift,
                                        logic [31:0] noise, int data_case);
    logic [31:0] midamble [4];
    for (int n = 0; n < 4; n++)
      midamble[n] = $urandom;
    return plan_entry(ctrl, size, shift, noise, $urandom_range(65535), midamble,
                      case_samp_base[data_case] + 1, case_chest_base[data_case] + 1, 0, 0);
  endfunction

  // K = 1, W = 1, NOISE = 0 and zero estimates: every pivot is clamped and
  // every soft symbol is zero, whatever the chips.
  function automatic int plan_zero_slot();
    int samp_base;
    int chest_base;
    int expect_base;
    logic [31:0] midamble [4];
    samp_base = samp_fill;
    chest_base = chest_fill;
    expect_base = expect_fill;
    for (int n = 0; n < SLOT_CHIPS; n++)
      samp_mem[samp_fill++] = n * 32'h0305;
    chest_mem[chest_fill++] = 0;
    for (int n = 0; n < 44; n++)
      expect_mem[expect_fill++] = 0;
    for (int n = 0; n < 4; n++)
      midamble[n] = 0;
    return plan_entry(32'h1, 32'h0101, 32'h0007_0D0D, 0, 0, midamble, samp_base, chest_base, expect_base, 1);
  endfunction

  // The register defaults with zero estimates give a zero response on all 16
  // codes, so every soft symbol is zero with its code in order, whatever the
  // chips. The vectors are made once and shared by every such slot.
  int default_samp_base;
  int default_chest_base;
  int default_expect_base;

  function automatic int plan_default_slot();
    logic [31:0] midamble [4];
    if (default_samp_base < 0) begin
      default_samp_base = samp_fill;
      for (int n = 0; n < SLOT_CHIPS; n++)
        samp_mem[samp_fill++] = n * 32'h0B07;
      default_chest_base = chest_fill;
      for (int n = 0; n < 16 * 32; n++)
        chest_mem[chest_fill++] = 0;
      default_expect_base = expect_fill;
      for (int n = 0; n < 44 * 16; n++)
        expect_mem[expect_fill++] = (n % 16) << 16;
    end
    for (int n = 0; n < 4; n++)
      midamble[n] = reg_default(6 + n);
    return plan_entry(reg_default(1), reg_default(2), reg_default(3), reg_default(4), reg_default(5), midamble,
                      default_samp_base, default_chest_base, default_expect_base, 1);
  endfunction

  // Configuration shadow as the front end packs it
  function automatic logic [187:0] shadow_image(int e);
    return {plan_regs[e][9], plan_regs[e][8], plan_regs[e][7], plan_regs[e][6], plan_regs[e][5][15:0],
            plan_regs[e][4][15:0], plan_regs[e][3][20:16], plan_regs[e][3][12:8], plan_regs[e][3][4:0],
            plan_regs[e][1][0], plan_regs[e][1][1], plan_regs[e][2][13:8], plan_regs[e][2][4:0]};
  endfunction

  function automatic bit entry_done(int e);
    return plan_chips[e] == SLOT_CHIPS && plan_chest[e] == plan_chest_words[e]
        && plan_syms[e] == plan_sym_count[e];
  endfunction

  // Sampled outputs
  typedef struct packed {
    logic samp_ready;
    logic chest_ready;
    logic sym_valid;
    logic [3:0] sym_code;
    logic [15:0] sym_data;
    logic bvalid;
    logic [1:0] bresp;
    logic rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata;
    logic awready;
    logic wready;
    logic arready;
    logic cfg_clk_out;
  } outputs_t;

  outputs_t post;
  outputs_t mid;
  outputs_t late;
  outputs_t pre;
  bit cfg_edge;

  function automatic outputs_t sample_outputs();
    outputs_t o;
    o.samp_ready = samp_ready;
    o.chest_ready = chest_ready;
    o.sym_valid = sym_valid;
    o.sym_code = sym_code;
    o.sym_data = sym_data;
    o.bvalid = s_axil_bvalid;
    o.bresp = s_axil_bresp;
    o.rvalid = s_axil_rvalid;
    o.rresp = s_axil_rresp;
    o.rdata = s_axil_rdata;
    o.awready = s_axil_awready;
    o.wready = s_axil_wready;
    o.arready = s_axil_arready;
    o.cfg_clk_out = cfg_clk_out;
    return o;
  endfunction

  // outputs that no input moves within a cycle
  function automatic logic [60:0] registered_outputs(outputs_t o);
    return {o.samp_ready, o.chest_ready, o.sym_valid, o.sym_code, o.sym_data, o.bvalid, o.bresp,
            o.rvalid, o.rresp, o.rdata};
  endfunction

  // Reset tracking
  // Index 0 is core_rst_n, 1 is cfg_rst_n, 2 is both pins low together. The
  // counts are of rising edges that saw the pin low, and of edges since the
  // first one that saw it high again.
  int low_edges [3];
  int release_edges [3];
  int last_low [3];
  int release_cycle;
  int assert_cycle;

  function automatic void track_resets();
    bit asserted [3];
    asserted[0] = !core_rst_n;
    asserted[1] = !cfg_rst_n;
    asserted[2] = !core_rst_n && !cfg_rst_n;
    for (int i = 0; i < 3; i++) begin
      if (asserted[i]) begin
        low_edges[i]++;
        release_edges[i] = 0;
      end else begin
        if (low_edges[i] > 0)
          last_low[i] = low_edges[i];
        low_edges[i] = 0;
        if (release_edges[i] < 1000000)
          release_edges[i]++;
      end
    end
  endfunction

  // The synchronized reset acts on the second edge that sees the pin low, so
  // its outputs are low from the third until the first edge after release.
  function automatic bit in_reset(int i);
    return low_edges[i] >= 3 || (last_low[i] >= 3 && release_edges[i] == 1);
  endfunction

  // from the pin until shortly after release, where a valid may drop
  function automatic bit near_reset(int i);
    return low_edges[i] > 0 || release_edges[i] <= 3;
  endfunction

  // cfg_clk_out
  int pulse_count;
  int last_pulse;

  always @(posedge cfg_clk_out)
    if (cycle >= 3 && $realtime != core_rise_time)
      error("cfg_clk_out rose away from a core_clk rising edge");

  always @(negedge cfg_clk_out)
    if (cycle >= 3 && $realtime != core_fall_time)
      error("cfg_clk_out fell away from the core_clk falling edge of its pulse");

  // The synchronizers take two edges and the toggle restarts on the third,
  // so the first pulse must come on the third or the fourth edge after release.
  function automatic void check_cfg_clock();
    bit held;
    bit exempt;
    held = low_edges[2] >= 4 || (last_low[2] >= 3 && release_edges[2] inside {[1:2]});
    exempt = low_edges[2] > 0 || release_edges[2] <= 3;

    // R4 toggle held while both resets act, restarted soon after release
    if (held && cfg_edge)
      error("cfg_clk_out pulsed while both resets hold the toggle");
    if (last_low[2] >= 3 && release_edges[2] == 4 && last_pulse != cycle - 1) begin
      if (!cfg_edge)
        error("cfg_clk_out did not restart by the fourth edge after the resets were released");
    end else if (!exempt && last_pulse >= 0) begin
      // R1 one pulse in every two core_clk cycles through a single reset
      if (cfg_edge && cycle - last_pulse != 2)
        error($sformatf("cfg_clk_out pulses %0d core_clk cycles apart", cycle - last_pulse));
      if (!cfg_edge && cycle - last_pulse >= 2)
        error("cfg_clk_out missed a pulse");
    end
    if (cfg_edge) begin
      pulse_count++;
      last_pulse = cycle;
    end
  endfunction

  // R4 every ready and valid output low from the edge after the synchronized reset acts
  function automatic void check_reset_outputs();
    if (in_reset(0) && (post.samp_ready || post.chest_ready || post.sym_valid))
      error($sformatf("samp_ready %b chest_ready %b sym_valid %b while core_rst_n is in effect",
                      post.samp_ready, post.chest_ready, post.sym_valid));
    if (in_reset(1) && (post.awready || post.wready || post.arready || post.bvalid || post.rvalid))
      error($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b while cfg_rst_n is in effect",
                      post.awready, post.wready, post.arready, post.bvalid, post.rvalid));
  endfunction

  // Streams
  int samp_pace;
  int samp_percent;
  int chest_pace;
  int chest_percent;
  int sym_pace;
  int sym_percent;
  bit chest_after_chips;
  bit check_r8;
  bit streams_halted;
  int samp_release;
  int chest_release;
  int samp_entry;
  int samp_chip;
  int chest_entry;
  int chest_word;
  int sym_entry;
  int sym_word;
  int epoch_base;
  int rate_origin;
  int rate_words;
  int stretch_left;
  int stretch_kind;
  int hold_cycles;
  int hold_left;
  int hold_entry;

  // Cleared while a domain starts from random flops and has not been reset yet
  bit core_known;
  bit cfg_known;

  function automatic void accept_chip();
    int e;
    e = samp_entry;
    if (samp_chip == 0)
      plan_first_chip[e] = cycle;
    plan_chips[e]++;
    samp_chip++;
    rate_words++;
    samp_valid = 0;
    if (samp_chip == SLOT_CHIPS) begin
      plan_last_chip[e] = cycle;
      samp_entry++;
      samp_chip = 0;
    end
  endfunction

  function automatic void accept_estimate();
    int e;
    e = chest_entry;
    if (chest_word == 0) begin
      plan_first_chest[e] = cycle;
      // R8 serial schedule: a slot's estimates wait for the last symbol of the slot before
      if (check_r8 && e > epoch_base && plan_syms[e - 1] < plan_sym_count[e - 1])
        error($sformatf("R8: estimates of slot %0d accepted with %0d symbols of slot %0d outstanding",
                        e, plan_sym_count[e - 1] - plan_syms[e - 1], e - 1));
    end
    plan_chest[e]++;
    chest_word++;
    chest_valid = 0;
    if (chest_word == plan_chest_words[e]) begin
      plan_last_chest[e] = cycle;
      chest_entry++;
      chest_word = 0;
    end
  endfunction

  function automatic void accept_symbol(logic [3:0] code, logic [15:0] data);
    int e;
    logic [19:0] expected;
    while (sym_entry < plan_len && plan_sym_count[sym_entry] == 0)
      sym_entry++;
    e = sym_entry;
    if (e >= plan_len || e >= samp_release) begin
      error($sformatf("soft symbol %h:%h with none expected", code, data));
      return;
    end
    if (plan_chips[e] < SLOT_CHIPS || plan_chest[e] < plan_chest_words[e])
      error($sformatf("slot %0d gave a symbol before all of its chips and estimates were in", e));

    // R2 shadow per bank: every slot's symbols match its own configuration
    if (plan_check[e]) begin
      expected = expect_mem[plan_expect_base[e] + sym_word][19:0];
      if ({code, data} != expected) begin
        plan_bad[e]++;
        error($sformatf("slot %0d symbol %0d (row %0d code %0d of block %0d): got %h:%h, expected %h:%h",
                        e, sym_word, (sym_word / plan_k[e]) % 11, sym_word % plan_k[e],
                        sym_word / (11 * plan_k[e]), code, data, expected[19:16], expected[15:0]));
      end
    end else if (int'(code) != sym_word % plan_k[e]) begin
      plan_bad[e]++;
      error($sformatf("slot %0d symbol %0d: code %0d out of order", e, sym_word, code));
    end

    plan_syms[e]++;
    sym_word++;
    if (sym_word == plan_sym_count[e]) begin
      plan_last_sym[e] = cycle;
      sym_entry++;
      sym_word = 0;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit sink_ready();
    int e;
    case (sym_pace)
      RANDOM: return chance(sym_percent);
      STRETCH: begin
        // long solid and long random stretches of sym_ready low
        if (stretch_left == 0) begin
          stretch_kind = (stretch_kind + 1 + $urandom_range(1)) % 3;
          stretch_left = stretch_kind == 2 ? $urandom_range(1500, 100) : $urandom_range(4000, 1000);
        end
        stretch_left--;
        return stretch_kind == 2 || (stretch_kind == 1 && chance(30));
      end
      HOLD: begin
        // low for hold_cycles from the first offer of symbol plan_hold of a slot
        e = sym_entry;
        while (e < plan_len && plan_sym_count[e] == 0)
          e++;
        if (post.sym_valid && e < plan_len && sym_word == plan_hold[e] && hold_entry != e) begin
          hold_entry = e;
          hold_left = hold_cycles;
          note($sformatf("slot %0d: sym_ready held low for %0d cycles from symbol %0d at cycle %0d", e,
                         hold_cycles, sym_word, cycle));
        end
        if (hold_left > 0) begin
          hold_left--;
          return 0;
        end
        return 1;
      end
      default: return 1;
    endcase
  endfunction

  function automatic bit chip_due();
    if (plan_probe[samp_entry] && samp_chip == 0)
      return probe_lined_up();
    if (plan_chip_at[samp_entry] >= 0 && samp_chip == 0)
      return cycle >= plan_chip_at[samp_entry] - 1;
    case (samp_pace)
      RANDOM: return chance(samp_percent);
      RATE: return cycle >= rate_origin + rate_words * 125 / 2;
      default: return 1;
    endcase
  endfunction

  function automatic void drive_streams();
    if (streams_halted) begin
      samp_valid = 0;
      chest_valid = 0;
      sym_ready = 0;
      return;
    end
    if (!samp_valid && samp_entry < plan_len && samp_entry < samp_release && chip_due()) begin
      samp_data = samp_mem[plan_samp_base[samp_entry] + samp_chip][15:0];
      samp_valid = 1;
    end
    if (!chest_valid && chest_entry < plan_len && chest_entry < chest_release
        && (!chest_after_chips || plan_chips[chest_entry] == SLOT_CHIPS)
        && (chest_pace != RANDOM || chance(chest_percent))) begin
      chest_data = chest_mem[plan_chest_base[chest_entry] + chest_word][23:0];
      chest_valid = 1;
    end
    sym_ready = sink_ready();
  endfunction

  function automatic void resolve_streams();
    if (pre.sym_valid && sym_ready) begin
      accept_symbol(pre.sym_code, pre.sym_data);
      last_activity = cycle;
    end
    if (samp_valid && pre.samp_ready) begin
      accept_chip();
      last_activity = cycle;
    end
    if (chest_valid && pre.chest_ready) begin
      accept_estimate();
      last_activity = cycle;
    end
  endfunction

  function automatic void check_stream_holds();
    if (near_reset(0) || !core_known || !pre.sym_valid || sym_ready)
      return;
    if (!post.sym_valid)
      error("sym_valid dropped before the symbol was taken");
    else if ({post.sym_code, post.sym_data} != {pre.sym_code, pre.sym_data})
      error("sym_code or sym_data changed while the symbol waited for sym_ready");
  endfunction

  // Register model
  logic [31:0] reg_value [REGS];

  function automatic logic [31:0] reg_default(int index);
    case (index)
      0: return ID_VALUE;
      1: return 32'h0000_0001;
      2: return 32'h0000_2010;
      3: return 32'h0007_0D0D;
      4: return 32'h0000_0040;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(int index);
    case (index)
      1: return 32'h0000_0003;
      2: return 32'h0000_3F1F;
      3: return 32'h001F_1F1F;
      4, 5: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void reg_model_reset();
    for (int i = 0; i < REGS; i++)
      reg_value[i] = reg_default(i);
  endfunction

  function automatic logic [1:0] model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int index;
    logic [31:0] bytes;
    logic [31:0] next;
    logic [1:0] resp;
    index = int'(addr[11:2]);
    if (index >= REGS || index == 0 || index == 11)
      return SLVERR;
    if (index == 10)
      return OKAY;
    bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    next = ((reg_value[index] & ~bytes) | (data & bytes)) & reg_mask(index);
    resp = OKAY;
    if (index == 2) begin
      if (strb[0] && !(data[4:0] inside {[1:16]})) begin
        next[4:0] = reg_value[2][4:0];
        resp = SLVERR;
      end
      if (strb[1] && !(data[13:8] inside {[1:32]})) begin
        next[13:8] = reg_value[2][13:8];
        resp = SLVERR;
      end
    end
    reg_value[index] = next;
    return resp;
  endfunction

  // AXI4-Lite master on cfg_clk_out
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic probe;
    int id;
  } request_t;

  request_t write_queue [$];
  request_t read_queue [$];
  int b_pending [$];
  int r_pending [$];
  request_t aw_current;
  request_t ar_current;
  bit aw_busy;
  bit ar_busy;
  bit bready_hold;
  bit rready_hold;
  bit awready_before;
  int axi_next_id;
  bit axi_done [AXI_IDS];
  bit axi_aborted [AXI_IDS];
  logic [1:0] axi_resp [AXI_IDS];
  logic [31:0] axi_data [AXI_IDS];
  int axi_cycle [AXI_IDS];
  logic [1:0] expect_resp [AXI_IDS];
  logic [31:0] expect_data [AXI_IDS];
  bit expect_known [AXI_IDS];
  int probe_cycle;
  logic [11:0] axi_data_addr [AXI_IDS];

  function automatic int axi_issue_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, bit probe);
    int id;
    id = axi_next_id;
    axi_next_id = (axi_next_id + 1) % AXI_IDS;
    axi_done[id] = 0;
    axi_aborted[id] = 0;
    write_queue.push_back({addr, data, strb, probe, id});
    return id;
  endfunction

  function automatic int axi_issue_read(logic [11:0] addr);
    int id;
    id = axi_next_id;
    axi_next_id = (axi_next_id + 1) % AXI_IDS;
    axi_done[id] = 0;
    axi_aborted[id] = 0;
    read_queue.push_back({addr, 32'd0, 4'd0, 1'b0, id});
    return id;
  endfunction

  function automatic void axi_abort(int id);
    axi_done[id] = 1;
    axi_aborted[id] = 1;
  endfunction

  function automatic bit axi_idle();
    return !aw_busy && !ar_busy && write_queue.size() == 0 && read_queue.size() == 0
        && b_pending.size() == 0 && r_pending.size() == 0;
  endfunction

  // read expectation, taken before any write of the same edge
  function automatic void model_read(int id, logic [11:0] addr);
    int index;
    index = int'(addr[11:2]);
    expect_known[id] = 1;
    expect_resp[id] = OKAY;
    expect_data[id] = 0;
    if (index >= REGS)
      expect_resp[id] = SLVERR;
    else if (index >= 10)
      expect_known[id] = 0;
    else
      expect_data[id] = reg_value[index];
  endfunction

  function automatic void axi_edge();
    int id;
    bit judged;
    judged = cycle > 3 && !near_reset(1) && cfg_known;

    // responses
    if (pre.bvalid && s_axil_bready) begin
      if (b_pending.size() == 0) begin
        if (judged)
          error("write response with no write outstanding");
      end else begin
        id = b_pending.pop_front();
        axi_resp[id] = pre.bresp;
        axi_done[id] = 1;
        if (pre.bresp != expect_resp[id])
          error($sformatf("write of %h to %h: bresp %b, expected %b", axi_data[id], axi_data_addr[id],
                          pre.bresp, expect_resp[id]));
      end
    end else if (pre.bvalid && b_pending.size() == 0 && judged)
      error("bvalid with no write outstanding");

    if (pre.rvalid && s_axil_rready) begin
      if (r_pending.size() == 0) begin
        if (judged)
          error("read data with no read outstanding");
      end else begin
        id = r_pending.pop_front();
        axi_resp[id] = pre.rresp;
        axi_data[id] = pre.rdata;
        axi_done[id] = 1;
        if (pre.rresp != expect_resp[id] || (expect_known[id] && pre.rdata != expect_data[id]))
          error($sformatf("read of %h: %h resp %b, expected %h resp %b", axi_data_addr[id], pre.rdata,
                          pre.rresp, expect_data[id], expect_resp[id]));
      end
    end else if (pre.rvalid && r_pending.size() == 0 && judged)
      error("rvalid with no read outstanding");

    // address handshakes, the read first so that it sees the old value
    if (ar_busy && pre.arready) begin
      if (pre.rvalid && judged)
        error("read accepted while rvalid was high");
      id = ar_current.id;
      ar_busy = 0;
      axi_cycle[id] = cycle;
      model_read(id, ar_current.addr);
      r_pending.push_back(id);
    end
    if (aw_busy && pre.awready && pre.wready) begin
      if (pre.bvalid && judged)
        error("write accepted while bvalid was high");
      id = aw_current.id;
      aw_busy = 0;
      axi_cycle[id] = cycle;
      expect_resp[id] = model_write(aw_current.addr, aw_current.data, aw_current.strb);
      b_pending.push_back(id);
      if (aw_current.probe)
        probe_cycle = cycle;
    end

    // slave rules
    if (judged) begin
      if (pre.awready != pre.wready)
        error("awready and wready differ");
      if (pre.awready && awready_before)
        error("awready high for two cfg_clk cycles in a row");
      if (pre.bvalid && !s_axil_bready && (!post.bvalid || post.bresp != pre.bresp))
        error("bvalid or bresp changed before bready");
      if (pre.rvalid && !s_axil_rready && (!post.rvalid || post.rdata != pre.rdata || post.rresp != pre.rresp))
        error("rvalid, rdata or rresp changed before rready");
    end
    awready_before = pre.awready;

    // the master has a synchronous reset on the same pin
    if (!cfg_rst_n) begin
      if (aw_busy)
        axi_abort(aw_current.id);
      if (ar_busy)
        axi_abort(ar_current.id);
      foreach (write_queue[i])
        axi_abort(write_queue[i].id);
      foreach (read_queue[i])
        axi_abort(read_queue[i].id);
      foreach (b_pending[i])
        axi_abort(b_pending[i]);
      foreach (r_pending[i])
        axi_abort(r_pending[i]);
      write_queue.delete();
      read_queue.delete();
      b_pending.delete();
      r_pending.delete();
      aw_busy = 0;
      ar_busy = 0;
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      s_axil_bready = 0;
      s_axil_rready = 0;
      return;
    end

    if (!aw_busy && write_queue.size() > 0) begin
      aw_current = write_queue.pop_front();
      aw_busy = 1;
      axi_data[aw_current.id] = aw_current.data;
      axi_data_addr[aw_current.id] = aw_current.addr;
      s_axil_awaddr = aw_current.addr;
      s_axil_wdata = aw_current.data;
      s_axil_wstrb = aw_current.strb;
    end
    s_axil_awvalid = aw_busy;
    s_axil_wvalid = aw_busy;
    if (!ar_busy && read_queue.size() > 0) begin
      ar_current = read_queue.pop_front();
      ar_busy = 1;
      axi_data_addr[ar_current.id] = ar_current.addr;
      s_axil_araddr = ar_current.addr;
    end
    s_axil_arvalid = ar_busy;
    s_axil_bready = !bready_hold;
    s_axil_rready = !rready_hold;
  endfunction

  // The first chip of a probed slot goes out only in the cycle before the
  // cfg_clk edge that completes the probe write, so that both land on one edge.
  function automatic bit probe_lined_up();
    return aw_busy && aw_current.probe && post.awready && post.wready && post.samp_ready
        && !cfg_edge && last_pulse == cycle - 1;
  endfunction

  // Cycle loop
  // Inputs change a quarter period after the rising edge. Outputs are sampled
  // then, before the falling edge and just before the next rising edge; they
  // may move only on a rising edge.
  function automatic void cycle_work();
    cycle++;
    post = sample_outputs();
    cfg_edge = post.cfg_clk_out;
    track_resets();

    if (cycle >= 3) begin
      check_reset_outputs();
      check_cfg_clock();
    end
    if (cycle > 3) begin
      resolve_streams();
      check_stream_holds();
    end
    if (cfg_edge)
      axi_edge();
    if (low_edges[1] == 2)
      reg_model_reset();
    drive_streams();

    if (cycle > max_cycles)
      finish_now($sformatf("watchdog: %0d cycles; chips of slot %0d, estimates of slot %0d, symbols of slot %0d",
                           cycle, samp_entry, chest_entry, sym_entry));
    if (cycle - last_activity > idle_limit && !(samp_entry >= plan_len && sym_entry >= plan_len))
      finish_now($sformatf("watchdog: no stream transfer for %0d cycles; chips of slot %0d, estimates of slot %0d, symbols of slot %0d",
                           idle_limit, samp_entry, chest_entry, sym_entry));
  endfunction

  task automatic run_clock();
    real quarter;
    quarter = period_ns / 4.0;
    core_clk = 0;
    #(2.0 * quarter);
    forever begin
      core_rise_time = $realtime;
      core_clk = 1;
      #(quarter);
      cycle_work();
      ->tick;
      #(quarter);
      mid = sample_outputs();
      core_fall_time = $realtime;
      core_clk = 0;
      #(1.6 * quarter);
      late = sample_outputs();
      if (cycle >= 3) begin
        // R4 no output moves between rising edges
        if (registered_outputs(post) != registered_outputs(mid))
          error($sformatf("outputs moved between a rising edge and the next falling edge: %h to %h",
                          registered_outputs(post), registered_outputs(mid)));
        if ((mid >> 1) != (late >> 1))
          error($sformatf("outputs moved after the falling edge: %h to %h", mid, late));
        if (late.cfg_clk_out)
          error("cfg_clk_out still high at the end of the core_clk cycle");
      end
      pre = late;
      #(0.4 * quarter);
    end
  endtask

  // Scenario helpers
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // n = 0 waits for the first core_clk cycle of a cfg_clk period, 1 for the second
  task automatic wait_cfg_phase(int n);
    @(tick);
    while ((cycle - last_pulse) % 2 != n)
      @(tick);
  endtask

  task automatic axi_wait(int id);
    while (!axi_done[id])
      @(tick);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int id;
    id = axi_issue_write(addr, data, strb, 0);
    axi_wait(id);
    if (axi_aborted[id])
      error($sformatf("write to %h was lost", addr));
  endtask

  // an explicit response on top of the register model's own check
  task automatic reg_write_expect(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp);
    int id;
    id = axi_issue_write(addr, data, strb, 0);
    axi_wait(id);
    if (axi_aborted[id] || axi_resp[id] != resp)
      error($sformatf("write of %h to %h with strobes %b: bresp %b, expected %b", data, addr, strb,
                      axi_resp[id], resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = axi_issue_read(addr);
    axi_wait(id);
    if (axi_aborted[id])
      error($sformatf("read of %h was lost", addr));
    data = axi_data[id];
    resp = axi_resp[id];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, logic [1:0] resp = OKAY);
    logic [31:0] data;
    logic [1:0] got;
    reg_read(addr, data, got);
    if ((data & mask) != (value & mask) || got != resp)
      error($sformatf("register %h reads %h resp %b, expected %h (mask %h) resp %b", addr, data, got,
                      value, mask, resp));
  endtask

  // ID and every configuration register against the model
  task automatic check_registers();
    logic [31:0] data;
    logic [1:0] resp;
    for (int index = 0; index < 10; index++)
      reg_read(12'(4 * index), data, resp);
  endtask

  task automatic status_expect(int busy, int tail, int clamp);
    logic [31:0] value;
    logic [31:0] mask;
    value = {29'd0, clamp == 1, tail == 1, busy == 1};
    mask = {29'h1FFF_FFFF, clamp >= 0, tail >= 0, busy >= 0};
    reg_expect(ADDR_STATUS, value, mask);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic [1:0] resp;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(ADDR_STATUS, status, resp);
      if (!status[0])
        return;
      wait_cycles(32);
    end
    error("STATUS.BUSY still set long after the last slot");
  endtask

  function automatic int slots_done();
    int count;
    count = 0;
    for (int e = epoch_base; e < plan_len; e++)
      if (plan_regs[e][1][0] && entry_done(e))
        count++;
    return count;
  endfunction

  task automatic slots_expect(int completed, int dropped);
    reg_expect(ADDR_SLOTS, {16'(dropped), 16'(completed)}, 32'hFFFF_FFFF);
  endtask

  task automatic program_entry(int e);
    for (int index = 1; index < 10; index++)
      reg_write(12'(4 * index), plan_regs[e][index]);
  endtask

  function automatic void release_entry(int e);
    if (samp_release < e + 1)
      samp_release = e + 1;
    if (chest_release < e + 1)
      chest_release = e + 1;
  endfunction

  task automatic wait_first_chip(int e);
    while (plan_chips[e] == 0)
      @(tick);
  endtask

  task automatic wait_chips(int e, int count);
    while (plan_chips[e] < count)
      @(tick);
  endtask

  task automatic wait_estimates(int e, int count);
    while (plan_chest[e] < count)
      @(tick);
  endtask

  task automatic wait_symbols(int e, int count);
    while (plan_syms[e] < count)
      @(tick);
  endtask

  task automatic wait_done(int e);
    while (!entry_done(e))
      @(tick);
  endtask

  // Programs each slot once the slot before it has captured its shadow.
  task automatic run_pipelined(int first, int last);
    for (int e = first; e <= last; e++) begin
      if (e > first)
        wait_first_chip(e - 1);
      program_entry(e);
      if (e == first) begin
        rate_origin = cycle;
        rate_words = 0;
      end
      release_entry(e);
    end
    wait_done(last);
  endtask

  // The slot time recorded for this RTL in the throughput configuration (16
  // codes, W = 32, one pass). It is held below the 40,000-cycle goal of the
  // cycle budget, so that a slower schedule fails before it eats into that goal.
  localparam int RECORDED_SLOT_CYCLES = 37710;

  // Cycles from a slot's last input word to its last soft symbol
  task automatic report_slot_cycles(int first, int last, bit figure);
    int worst;
    int cycles;
    bit throughput;
    worst = 0;
    for (int e = first; e <= last; e++) begin
      if (plan_sym_count[e] == 0 || !entry_done(e))
        continue;
      cycles = plan_last_sym[e] - (plan_last_chip[e] > plan_last_chest[e] ? plan_last_chip[e] : plan_last_chest[e]);
      note($sformatf("slot %0d: %0d cycles from the last input word to the last soft symbol", e, cycles));
      if (cycles > worst)
        worst = cycles;
      throughput = plan_regs[e][1][1] == 0 && plan_regs[e][2] == 32'h2010;
      if (throughput && cycles > 54000)
        error($sformatf("slot %0d took %0d cycles, more than one slot time", e, cycles));
      else if (throughput && cycles > RECORDED_SLOT_CYCLES)
        error($sformatf("slot %0d took %0d cycles, more than the recorded %0d", e, cycles, RECORDED_SLOT_CYCLES));
    end
    if (figure)
      note($sformatf("FIGURE slot_cycles %0d", worst));
    else
      note($sformatf("worst slot: %0d cycles", worst));
  endtask

  // Resets
  // The pins drop a quarter cycle after a rising edge and stay low for four
  // edges. A core reset also resets the sources and the sink, which start
  // again from plan entry restart (none if it is negative) while the block is
  // still in reset, so that the first transfer can come in the first cycle.
  // With source_lag set, the sources and the sink go on for that many edges
  // first, as they would behind a synchronizer of their own.
  int source_lag;

  task automatic reset_pulse(bit core, bit cfg, int restart);
    assert_cycle = cycle;
    if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    if (core) begin
      wait_cycles(source_lag);
      streams_halted = 1;
      samp_valid = 0;
      chest_valid = 0;
      sym_ready = 0;
    end
    wait_cycles(core ? 3 - source_lag : 3);
    if (core) begin
      for (int e = epoch_base; e < samp_release && e < plan_len; e++)
        if (!entry_done(e) && e != restart)
          plan_abandoned[e] = 1;
      epoch_base = restart >= 0 ? restart : plan_len;
      samp_entry = epoch_base;
      samp_chip = 0;
      chest_entry = epoch_base;
      chest_word = 0;
      sym_entry = epoch_base;
      sym_word = 0;
      if (restart >= 0)
        release_entry(restart);
      streams_halted = 0;
    end
    @(tick);
    if (core)
      core_rst_n = 1;
    if (cfg)
      cfg_rst_n = 1;
    release_cycle = cycle;
  endtask

  // The block takes a chip in the first cycle after the synchronized reset ends.
  task automatic expect_first_chip(int e);
    while (plan_chips[e] == 0 && cycle < release_cycle + 4)
      @(tick);
    if (plan_chips[e] == 0)
      error($sformatf("no chip accepted by the fourth edge after the reset pin was released"));
  endtask

  // R1 first AXI write after cfg_rst_n: issued for the master's first
  // cfg_clk cycle out of reset, or (late) for the first cycle after the
  // block's synchronized reset has ended; it must complete and take effect.
  task automatic first_write_after_reset(bit late, logic [11:0] addr, logic [31:0] data);
    int id;
    logic [31:0] value;
    logic [1:0] resp;
    if (late)
      while (cycle < release_cycle + 1)
        @(tick);
    id = axi_issue_write(addr, data, 4'hF, 0);
    axi_wait(id);
    if (axi_aborted[id] || axi_resp[id] != OKAY)
      error($sformatf("R1: first write after the reset: bresp %b", axi_resp[id]));
    if (axi_cycle[id] > release_cycle + 10)
      error($sformatf("R1: first write after the reset accepted only %0d cycles after release",
                      axi_cycle[id] - release_cycle));
    reg_read(addr, value, resp);
    if (value != data)
      error($sformatf("R1: first write after the reset did not take effect: %h reads %h", addr, value));
  endtask

  // Background configuration traffic
  bit junk_stop;
  bit junk_running;

  // Random legal values, or with next_entry set, often that slot's own values.
  int next_entry;

  task automatic junk_write(bit any_register);
    int pick;
    int index;
    pick = any_register ? $urandom_range(9) : 8 + $urandom_range(1);
    index = pick < 2 ? 1 : pick < 5 ? 2 : pick < 7 ? 3 : 0;
    if (index > 0 && next_entry >= 0 && chance(50)) begin
      reg_write(12'(4 * index), plan_regs[next_entry][index]);
      return;
    end
    case (pick)
      0, 1: reg_write(ADDR_CTRL, $urandom_range(3));
      2, 3, 4: reg_write(ADDR_SIZE, {18'd0, 6'($urandom_range(32, 1)), 3'd0, 5'($urandom_range(16, 1))});
      5, 6: reg_write(ADDR_SHIFT, $urandom & 32'h001F_1F1F);
      7: reg_write(ADDR_SCRAMBLE, $urandom_range(65535));
      8: reg_write(ADDR_NOISE, $urandom_range(65535));
      default: reg_write(ADDR_MIDAMBLE0 + 12'(4 * $urandom_range(3)), $urandom);
    endcase
  endtask

  task automatic junk_writer(bit any_register, int longest);
    logic [31:0] data;
    logic [1:0] resp;
    while (!junk_stop) begin
      repeat ($urandom_range(longest, 1))
        if (!junk_stop)
          @(tick);
      if (junk_stop)
        break;
      if (chance(30))
        reg_read(12'(4 * $urandom_range(13)), data, resp);
      else
        junk_write(any_register);
    end
    junk_running = 0;
  endtask

  task automatic start_junk(bit any_register, int longest);
    junk_stop = 0;
    junk_running = 1;
    fork
      junk_writer(any_register, longest);
    join_none
  endtask

  task automatic stop_junk();
    junk_stop = 1;
    while (junk_running)
      @(tick);
  endtask

  function automatic string primary(string name);
    string chosen;
    if ($value$plusargs("case=%s", chosen))
      return chosen;
    return name;
  endfunction

  task automatic plan_whole_case(int id);
    for (int s = 0; s < case_slots[id]; s++)
      void'(plan_case_slot(id, s, 0));
  endtask

  // Runs
  task automatic run_workload();
    int id;
    load_case(primary("workload"), id);
    plan_whole_case(id);
    samp_pace = RATE;
    chest_after_chips = 1;
    check_r8 = 1;
    run_pipelined(0, plan_len - 1);
    report_slot_cycles(0, plan_len - 1, 1);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(plan_len, 0);
  endtask

  task automatic run_two_pass();
    int id;
    load_case(primary("two_pass"), id);
    plan_whole_case(id);
    check_r8 = 1;
    run_pipelined(0, plan_len - 1);
    report_slot_cycles(0, plan_len - 1, 0);
    wait_idle();
    slots_expect(plan_len, 0);
  endtask

  // Two-pass throughput: chips at the chip rate and sym_ready high, as in the
  // workload test. With estimates_first clear, each slot's estimates wait for
  // its last chip, as the workload test sends them; with it set, they go as
  // soon as the block takes them, ahead of the slot's chips.
  task automatic run_two_pass_rate(bit estimates_first);
    int id;
    load_case(primary("two_pass_k16"), id);
    plan_whole_case(id);
    samp_pace = RATE;
    chest_after_chips = !estimates_first;
    check_r8 = 1;
    run_pipelined(0, plan_len - 1);
    for (int e = 0; e < plan_len; e++)
      note($sformatf("slot %0d: chips %0d to %0d, estimates %0d to %0d, last symbol %0d, last input is %s",
                     e, plan_first_chip[e], plan_last_chip[e], plan_first_chest[e], plan_last_chest[e],
                     plan_last_sym[e], plan_last_chip[e] > plan_last_chest[e] ? "a chip" : "an estimate"));
    report_slot_cycles(0, plan_len - 1, 1);
    wait_idle();
    slots_expect(plan_len, 0);
  endtask

  task automatic run_small();
    int id;
    load_case(primary("small"), id);
    plan_whole_case(id);
    samp_pace = RANDOM;
    samp_percent = 60;
    chest_pace = RANDOM;
    chest_percent = 30;
    sym_pace = RANDOM;
    sym_percent = 70;
    run_pipelined(0, plan_len - 1);
    wait_idle();
    slots_expect(plan_len, 0);
  endtask

  task automatic run_backpressure();
    int id;
    load_case(primary("echo"), id);
    plan_whole_case(id);
    sym_pace = STRETCH;
    run_pipelined(0, plan_len - 1);
    wait_idle();
    slots_expect(plan_len, 0);
  endtask

  task automatic run_schedule();
    int id;
    load_case(primary("workload"), id);
    plan_whole_case(id);
    check_r8 = 1;
    run_pipelined(0, plan_len - 1);
    report_slot_cycles(0, plan_len - 1, 0);
    for (int e = 1; e < plan_len; e++)
      note($sformatf("slot %0d: first estimate %0d cycles after the last symbol of slot %0d",
                     e, plan_first_chest[e] - plan_last_sym[e - 1], e - 1));
  endtask

  // The first chip of slot e is lined up with a write of a different SIZE, which
  // the slot must not see. A write that lands alone is undone and tried again.
  task automatic capture_probe(int e);
    int id;
    logic [31:0] size;
    size = plan_regs[e][2];
    plan_probe[e] = 1;
    for (int attempt = 0; attempt < 8 && plan_chips[e] == 0; attempt++) begin
      id = axi_issue_write(ADDR_SIZE, {18'd0, 6'(size[13:8] % 32 + 1), 3'd0, 5'(size[4:0] % 16 + 1)}, 4'hF, 1);
      release_entry(e);
      axi_wait(id);
      @(tick);
      if (plan_chips[e] == 0)
        reg_write(ADDR_SIZE, size);
    end
    plan_probe[e] = 0;
    // R2 shadow per bank: a write on the capturing edge is not seen by the slot
    if (plan_chips[e] == 0)
      finish_now($sformatf("the first chip of slot %0d never lined up with a SIZE write", e));
    if (plan_first_chip[e] != probe_cycle)
      error($sformatf("first chip of slot %0d accepted at cycle %0d, the SIZE write at %0d", e,
                      plan_first_chip[e], probe_cycle));
  endtask

  // Each slot starts after the one before has finished, and while it runs
  // the next slot's K, W, TWO_PASS and shifts keep being rewritten.
  task automatic run_mixed();
    int id;
    int dropped;
    load_case(primary("mixed"), id);
    plan_whole_case(id);
    check_r8 = 1;
    dropped = 0;
    for (int e = 0; e < plan_len; e++) begin
      if (e > 0) begin
        wait_done(e - 1);
        stop_junk();
      end
      program_entry(e);
      if (e == 0)
        release_entry(e);
      else
        capture_probe(e);
      if (plan_regs[e][1][0] == 0)
        dropped++;
      next_entry = e + 1 < plan_len ? e + 1 : -1;
      start_junk(1, 250);
    end
    wait_done(plan_len - 1);
    stop_junk();
    wait_idle();
    slots_expect(plan_len - dropped, dropped);
  endtask

  task automatic run_core_reset();
    int workload;
    int small_case;
    int e [6];
    load_case("workload", workload);
    load_case(primary("small"), small_case);
    e[0] = plan_case_slot(workload, 0, 0);
    e[1] = plan_case_slot(workload, 1, 0);
    e[2] = plan_case_slot(workload, 0, 0);
    e[3] = plan_case_slot(small_case, 0, 0);
    e[4] = plan_case_slot(small_case, 0, 0);
    e[5] = plan_case_slot(small_case, 0, 0);
    check_r8 = 1;

    program_entry(e[0]);
    release_entry(e[0]);
    wait_done(e[0]);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(1, 0);

    // mid-slot on the sample stream, with a valid tail from the slot before
    program_entry(e[1]);
    release_entry(e[1]);
    wait_chips(e[1], 300);
    program_entry(e[2]);
    reset_pulse(1, 0, e[2]);
    expect_first_chip(e[2]);
    check_registers();
    status_expect(-1, 0, 0);
    slots_expect(0, 0);
    // R3 tail not valid after core_rst_n: the replayed slot 0 must match the first-slot symbols
    wait_done(e[2]);

    // mid-estimates
    program_entry(e[3]);
    release_entry(e[3]);
    wait_estimates(e[3], 6);
    reset_pulse(1, 0, e[4]);
    expect_first_chip(e[4]);
    check_registers();

    // mid-output
    wait_symbols(e[4], 20);
    reset_pulse(1, 0, e[5]);
    expect_first_chip(e[5]);
    check_registers();
    wait_done(e[5]);
    wait_idle();
    slots_expect(1, 0);
  endtask

  task automatic cfg_reset_during_axi(int offset, bit late);
    int write_id;
    int read_id;
    logic [31:0] slots_before;
    logic [31:0] slots_after;
    logic [1:0] resp;
    reg_read(ADDR_SLOTS, slots_before, resp);
    wait_cfg_phase(0);
    write_id = axi_issue_write(ADDR_NOISE, $urandom_range(65535), 4'hF, 0);
    read_id = axi_issue_read(ADDR_SIZE);
    wait_cycles(offset);
    reset_pulse(0, 1, -1);
    first_write_after_reset(late, ADDR_SCRAMBLE, $urandom_range(65535));
    axi_wait(write_id);
    axi_wait(read_id);
    // the registers are back at their defaults, apart from the write above
    check_registers();
    // the slot counters are not cleared by cfg_rst_n
    reg_read(ADDR_SLOTS, slots_after, resp);
    if (slots_after[15:0] < slots_before[15:0] || slots_after[15:0] > slots_done())
      error($sformatf("SLOTS went from %0d to %0d completed over cfg_rst_n with %0d slots done",
                      slots_before[15:0], slots_after[15:0], slots_done()));
  endtask

  // A slot in progress keeps its shadow through cfg_rst_n.
  task automatic run_cfg_reset();
    int id;
    load_case(primary("small"), id);
    plan_whole_case(id);
    check_r8 = 1;

    program_entry(0);
    release_entry(0);
    wait_estimates(0, plan_chest_words[0]);
    cfg_reset_during_axi(3, 0);
    wait_symbols(0, 10);
    cfg_reset_during_axi(4, 1);
    wait_done(0);

    program_entry(1);
    release_entry(1);
    wait_chips(1, 300);
    cfg_reset_during_axi(5, 0);
    wait_symbols(1, 30);
    cfg_reset_during_axi(6, 1);
    wait_done(1);

    program_entry(2);
    release_entry(2);
    wait_chips(2, 10);
    cfg_reset_during_axi(2, 1);
    wait_estimates(2, 8);
    cfg_reset_during_axi(7, 0);
    wait_done(2);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(3, 0);
  endtask

  // Both resets at every core_clk cycle of an AXI write and read, from random traffic.
  task automatic run_both_reset();
    int workload;
    int small_case;
    int running;
    int restart;
    int write_id;
    int read_id;
    int e;
    logic [31:0] midamble [4];
    load_case("workload", workload);
    load_case(primary("small"), small_case);
    samp_pace = RANDOM;
    samp_percent = 80;
    chest_pace = RANDOM;
    chest_percent = 50;
    sym_pace = RANDOM;
    sym_percent = 60;
    running = -1;

    for (int offset = 0; offset < 8; offset++) begin
      // random traffic
      if (running < 0) begin
        running = plan_unchecked({30'd0, chance(30), 1'b1},
                                 {18'd0, 6'($urandom_range(32, 1)), 3'd0, 5'($urandom_range(3, 1))},
                                 $urandom & 32'h001F_1F1F, $urandom_range(200), workload);
        program_entry(running);
        release_entry(running);
      end
      start_junk(0, 20);
      wait_cycles($urandom_range(5000, 200));
      stop_junk();

      // an aligned write and read of one register, then both pins
      wait_cfg_phase(0);
      write_id = axi_issue_write(ADDR_NOISE, $urandom_range(65535), 4'hF, 0);
      read_id = axi_issue_read(ADDR_NOISE);
      wait_cycles(offset);
      restart = -1;
      if (offset % 2 == 0) begin
        for (int n = 0; n < 4; n++)
          midamble[n] = 0;
        restart = plan_entry(32'h1, 32'h2010, 32'h0007_0D0D, 32'h40, 0, midamble,
                             case_samp_base[workload] + 1, case_chest_base[workload] + 1, 0, 0);
      end
      reset_pulse(1, 1, restart);
      running = restart;

      // the first accesses after release
      write_id = axi_issue_write(ADDR_MIDAMBLE0 + 12'(4 * (offset % 4)), $urandom, 4'hF, 0);
      if (restart >= 0)
        expect_first_chip(restart);
      axi_wait(write_id);
      if (axi_aborted[write_id] || axi_resp[write_id] != OKAY || axi_cycle[write_id] > release_cycle + 10)
        error("first write after both resets did not complete in time");
      axi_wait(read_id);
      check_registers();
    end

    // a checked first slot to finish
    e = plan_case_slot(small_case, 0, 0);
    sym_pace = FAST;
    program_entry(e);
    reset_pulse(1, 0, e);
    expect_first_chip(e);
    wait_done(e);
    wait_idle();
    slots_expect(1, 0);
  endtask

  task automatic run_dropped();
    int id;
    int e [3];
    load_case(primary("workload"), id);
    e[0] = plan_case_slot(id, 0, 0);
    e[1] = plan_case_slot(id, 1, 1);
    e[2] = plan_case_slot(id, 0, 0);
    check_r8 = 1;

    program_entry(e[0]);
    release_entry(e[0]);
    wait_symbols(e[0], 300);
    status_expect(1, -1, -1);
    wait_done(e[0]);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(1, 0);

    // no symbols and its estimates consumed
    program_entry(e[1]);
    release_entry(e[1]);
    wait_done(e[1]);
    wait_idle();
    status_expect(0, 0, 0);
    slots_expect(1, 1);

    // R3 tail not valid after a dropped slot: slot 0 again gives the first-slot symbols
    program_entry(e[2]);
    release_entry(e[2]);
    wait_done(e[2]);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(2, 1);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    int write_id;
    int read_id;
    int ids [16];
    int id;
    int e;

    // reset values
    for (int index = 0; index < REGS; index++)
      reg_expect(12'(4 * index), reg_default(index), 32'hFFFF_FFFF);

    // every bit of every field, then other patterns
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_write(ADDR_SHIFT, 32'hFFFF_FFFF);
    reg_write(ADDR_NOISE, 32'hFFFF_FFFF);
    reg_write(ADDR_SCRAMBLE, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++)
      reg_write(ADDR_MIDAMBLE0 + 12'(4 * n), 32'hFFFF_FFFF);
    check_registers();
    for (int index = 1; index < 10; index++)
      reg_write(12'(4 * index), 32'h9E37_79B9 * index);
    check_registers();

    // byte strobes
    for (int strb = 0; strb < 16; strb++) begin
      reg_write(ADDR_MIDAMBLE0 + 12'(4 * (strb % 4)), $urandom, 4'(strb));
      reg_write(ADDR_SHIFT, $urandom, 4'(strb));
      reg_write(ADDR_NOISE, $urandom, 4'(strb));
    end
    check_registers();

    // bits 1:0 of the address are ignored
    reg_write(ADDR_SIZE | 12'h3, 32'h0000_1B07);
    reg_expect(ADDR_SIZE | 12'h1, 32'h0000_1B07, 32'hFFFF_FFFF);

    // SLVERR
    reg_write_expect(ADDR_ID, 32'h1234_5678, 4'hF, SLVERR);
    reg_write_expect(ADDR_SLOTS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write_expect(12'h030, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write_expect(12'h7FC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write_expect(ADDR_SIZE, 32'h0000_0500, 4'hF, SLVERR);
    reg_expect(ADDR_SIZE, 32'h0000_0507, 32'hFFFF_FFFF);
    reg_write_expect(ADDR_SIZE, 32'h0000_2103, 4'hF, SLVERR);
    reg_expect(ADDR_SIZE, 32'h0000_0503, 32'hFFFF_FFFF);
    reg_write_expect(ADDR_SIZE, 32'h0000_0011, 4'hF, SLVERR);
    reg_write_expect(ADDR_SIZE, 32'h0000_0110, 4'hF, OKAY);
    reg_write_expect(ADDR_SIZE, 32'h0000_2001, 4'hF, OKAY);
    reg_write_expect(ADDR_SIZE, 32'h0000_3F1F, 4'hF, SLVERR);
    reg_write_expect(ADDR_SIZE, 32'h0000_0800, 4'h2, OKAY);
    reg_write_expect(ADDR_SIZE, 32'h0000_0001, 4'h1, OKAY);
    reg_expect(ADDR_SIZE, 32'h0000_0801, 32'hFFFF_FFFF);
    reg_write_expect(ADDR_SIZE, 32'h0000_0000, 4'h0, OKAY);
    check_registers();
    reg_expect(12'h030, 0, 32'hFFFF_FFFF, SLVERR);
    reg_expect(12'h800, 0, 32'hFFFF_FFFF, SLVERR);
    reg_expect(12'hFFF, 0, 32'hFFFF_FFFF, SLVERR);

    // a write and a read of one register on one edge
    for (int index = 1; index < 10; index++) begin
      wait_cfg_phase(0);
      write_id = axi_issue_write(12'(4 * index), 32'h0000_0101 << (index % 8), 4'hF, 0);
      read_id = axi_issue_read(12'(4 * index));
      data = reg_value[index];
      axi_wait(write_id);
      axi_wait(read_id);
      if (axi_cycle[write_id] != axi_cycle[read_id])
        error($sformatf("write and read of %h presented together were accepted on different edges", 4 * index));
      if (axi_data[read_id] != data)
        error($sformatf("read of %h beside a write returned %h, not the old value %h", 4 * index,
                        axi_data[read_id], data));
    end

    // back to back
    for (int n = 0; n < 8; n++) begin
      ids[n] = axi_issue_write(ADDR_MIDAMBLE0 + 12'(4 * (n % 4)), $urandom, 4'hF, 0);
      ids[8 + n] = axi_issue_read(12'(4 * n));
    end
    for (int n = 0; n < 16; n++)
      axi_wait(ids[n]);

    // no second write while bvalid waits, no second read while rvalid waits
    bready_hold = 1;
    rready_hold = 1;
    ids[0] = axi_issue_write(ADDR_NOISE, 32'h1111, 4'hF, 0);
    ids[1] = axi_issue_write(ADDR_NOISE, 32'h2222, 4'hF, 0);
    ids[2] = axi_issue_read(ADDR_NOISE);
    ids[3] = axi_issue_read(ADDR_SCRAMBLE);
    wait_cycles(40);
    if (aw_busy == 0 || ar_busy == 0 || b_pending.size() != 1 || r_pending.size() != 1)
      error("a second transfer was accepted while a response waited");
    bready_hold = 0;
    rready_hold = 0;
    for (int n = 0; n < 4; n++)
      axi_wait(ids[n]);
    reg_expect(ADDR_NOISE, 32'h2222, 32'hFFFF_FFFF);

    // Pivots far below those of the other cases, but none below 1, so no PIVOT_CLAMP.
    // The zero slot after it gives zeros whatever tail it is handed.
    load_case("twin", id);
    e = plan_case_slot(id, 0, 0);
    program_entry(e);
    release_entry(e);
    wait_done(e);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(1, 0);

    // PIVOT_CLAMP from a slot of zero channels, then write-one-to-clear
    e = plan_zero_slot();
    program_entry(e);
    release_entry(e);
    wait_done(e);
    wait_idle();
    status_expect(0, 1, 1);
    slots_expect(2, 0);
    reg_write_expect(ADDR_STATUS, 32'h0000_0000, 4'hF, OKAY);
    reg_write_expect(ADDR_STATUS, 32'hFFFF_FFFB, 4'hF, OKAY);
    reg_write_expect(ADDR_STATUS, 32'h0000_0004, 4'hE, OKAY);
    status_expect(0, 1, 1);
    reg_write_expect(ADDR_STATUS, 32'h0000_0004, 4'h1, OKAY);
    status_expect(0, 1, 0);
    reg_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    status_expect(0, 1, 0);
    check_registers();
  endtask

  // Core resets while the regenerator loads its operand files (about 20 cycles
  // after the first soft symbol) and its local registers (about 130 cycles
  // after). The slot after each reset must give the first-slot symbols.
  task automatic run_regen_reset();
    int id;
    int e [3];
    load_case("workload", id);
    e[0] = plan_case_slot(id, 0, 0);
    e[1] = plan_case_slot(id, 0, 0);
    e[2] = plan_case_slot(id, 0, 0);
    check_r8 = 1;

    program_entry(e[0]);
    release_entry(e[0]);
    wait_symbols(e[0], 1);
    wait_cycles(20);
    reset_pulse(1, 0, e[1]);
    expect_first_chip(e[1]);

    wait_symbols(e[1], 1);
    wait_cycles(130);
    reset_pulse(1, 0, e[2]);
    expect_first_chip(e[2]);
    wait_done(e[2]);
  endtask

  // Slot time of the throughput configuration with each slot's estimates sent
  // after its chips, as the cycle budget assumes
  task automatic run_latency();
    int id;
    int cycles;
    load_case(primary("workload"), id);
    void'(plan_case_slot(id, 0, 0));
    void'(plan_case_slot(id, 1, 0));
    chest_after_chips = 1;
    check_r8 = 1;
    run_pipelined(0, plan_len - 1);

    for (int e = 0; e < plan_len; e++) begin
      cycles = plan_last_sym[e] - (plan_last_chip[e] > plan_last_chest[e] ? plan_last_chip[e] : plan_last_chest[e]);
      note($sformatf("slot %0d: %0d cycles from the last input word to the last soft symbol", e, cycles));
      if (cycles > RECORDED_SLOT_CYCLES)
        error($sformatf("slot %0d took %0d cycles, more than the recorded %0d", e, cycles, RECORDED_SLOT_CYCLES));
    end
    wait_idle();
    slots_expect(plan_len, 0);
  endtask

  // Code 0's estimates are -2048 - 2048j on every tap, so b_0[n].I reaches
  // +32768 for n = 15 to 31 and must saturate at +32767: one slot at K = 1,
  // then one at K = 16 with the other codes' estimates ordinary.
  task automatic run_saturation();
    int id;
    load_case(primary("saturation"), id);
    plan_whole_case(id);
    check_r8 = 1;
    run_pipelined(0, plan_len - 1);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(plan_len, 0);
  endtask

  // An AXI read and a write of an unchanged value, presented from the cycle
  // the pins rise, as the first accesses after a reset
  task automatic first_access_after_reset(logic [11:0] addr);
    int read_id;
    int write_id;
    read_id = axi_issue_read(addr);
    write_id = axi_issue_write(ADDR_SCRAMBLE, reg_value[5], 4'hF, 0);
    axi_wait(read_id);
    axi_wait(write_id);
    if (axi_aborted[read_id] || axi_aborted[write_id] || axi_resp[read_id] != OKAY || axi_resp[write_id] != OKAY)
      error($sformatf("first AXI read of %h and write after the reset: rresp %b, bresp %b", addr,
                      axi_resp[read_id], axi_resp[write_id]));
    else if (axi_cycle[read_id] > release_cycle + 10 || axi_cycle[write_id] > release_cycle + 10)
      error($sformatf("first AXI read and write after the reset accepted %0d and %0d cycles after release",
                      axi_cycle[read_id] - release_cycle, axi_cycle[write_id] - release_cycle));
  endtask

  // With no slot in the block, no estimate is taken and no symbol is offered.
  task automatic expect_quiet(int cycles);
    repeat (cycles) begin
      @(tick);
      if (post.chest_ready || post.sym_valid)
        error($sformatf("chest_ready %b sym_valid %b with no slot in the block", post.chest_ready,
                        post.sym_valid));
    end
  endtask

  // A read of SLOTS or STATUS accepted by the second edge after the core_rst_n
  // pin falls returns the old value, and from the third edge on zero.
  function automatic void judge_core_read(int id, logic [31:0] old_value, logic [31:0] cleared_value,
                                         logic [31:0] mask);
    int edge_after;
    logic [31:0] value;
    logic [31:0] expected;
    if (axi_aborted[id] || axi_resp[id] != OKAY) begin
      error($sformatf("read of %h beside a core reset lost or answered %b", axi_data_addr[id], axi_resp[id]));
      return;
    end
    edge_after = axi_cycle[id] - assert_cycle;
    value = axi_data[id] & mask;
    expected = (edge_after <= 2 ? old_value : cleared_value) & mask;
    if (value != expected)
      error($sformatf("read of %h accepted on edge %0d of a core reset: %h, expected %h", axi_data_addr[id],
                      edge_after, axi_data[id], expected));
  endfunction

  // core_rst_n alone on the given core_clk cycle of an AXI write and two reads
  // of core-side registers. The slave is not in reset, so every transfer
  // completes and is judged as usual.
  task automatic core_reset_during_axi(int offset, bit status_first);
    int write_id;
    int slots_id;
    int status_id;
    int slots_after_id;
    int status_after_id;
    logic [31:0] slots_before;
    logic [31:0] status_before;
    logic [1:0] resp;
    reg_read(ADDR_SLOTS, slots_before, resp);
    reg_read(ADDR_STATUS, status_before, resp);
    wait_cfg_phase(0);
    write_id = axi_issue_write(ADDR_NOISE, $urandom_range(65535), 4'hF, 0);
    if (status_first)
      status_id = axi_issue_read(ADDR_STATUS);
    slots_id = axi_issue_read(ADDR_SLOTS);
    if (!status_first)
      status_id = axi_issue_read(ADDR_STATUS);
    wait_cycles(offset);
    reset_pulse(1, 0, -1);

    // The first reads after release queue behind those two. STATUS.BUSY
    // follows the slots in flight, so it is left out of the comparison.
    slots_after_id = axi_issue_read(ADDR_SLOTS);
    status_after_id = axi_issue_read(ADDR_STATUS);
    axi_wait(write_id);
    if (axi_aborted[write_id] || axi_resp[write_id] != OKAY)
      error($sformatf("write of NOISE beside a core reset lost or answered %b", axi_resp[write_id]));
    axi_wait(slots_id);
    judge_core_read(slots_id, slots_before, 0, 32'hFFFF_FFFF);
    axi_wait(status_id);
    judge_core_read(status_id, status_before, 0, 32'hFFFF_FFFE);
    axi_wait(slots_after_id);
    judge_core_read(slots_after_id, slots_before, 0, 32'hFFFF_FFFF);
    axi_wait(status_after_id);
    judge_core_read(status_after_id, status_before, 0, 32'hFFFF_FFFE);
    check_registers();
  endtask

  // core_rst_n alone, with a read of STATUS or SLOTS accepted on edge
  // read_edge after the pin falls. A dropped slot and then a slot with
  // clamped pivots first set every field of both registers.
  localparam int READ_LEAD = 6;

  task automatic core_reset_beside_read(int data_case, logic [11:0] addr, int read_edge);
    int e;
    int id;
    logic [31:0] old_value;
    logic [1:0] resp;
    e = plan_case_slot(data_case, 0, 1);
    program_entry(e);
    release_entry(e);
    wait_done(e);
    e = plan_zero_slot();
    program_entry(e);
    release_entry(e);
    wait_done(e);
    wait_idle();
    reg_read(addr, old_value, resp);
    if (addr == ADDR_STATUS ? old_value[2:1] != 2'b11 : old_value[31:16] == 0 || old_value[15:0] == 0)
      error($sformatf("register %h reads %h before the core reset, with a field still clear", addr, old_value));

    // arvalid rises on the next cfg_clk edge and arready on the one after, so
    // the read is accepted READ_LEAD core_clk edges after it is issued.
    wait_cfg_phase(0);
    id = axi_issue_read(addr);
    wait_cycles(READ_LEAD - read_edge);
    reset_pulse(1, 0, -1);
    axi_wait(id);
    if (axi_cycle[id] - assert_cycle != read_edge)
      error($sformatf("read of %h accepted on edge %0d after the core_rst_n pin fell, not edge %0d", addr,
                      axi_cycle[id] - assert_cycle, read_edge));
    judge_core_read(id, old_value, 0, 32'hFFFF_FFFF);
    note($sformatf("read of %h accepted on edge %0d of a core reset: %h, %h before it", addr,
                   axi_cycle[id] - assert_cycle, axi_data[id], old_value));
    status_expect(0, 0, 0);
    slots_expect(0, 0);
  endtask

  // Under +inject=mixed_shadow the W field of the shadow captured on the
  // third edge holds its programmed value while the check reads it, and is put
  // back at once, so that the slot itself still runs on what it captured.
  string inject;

  task automatic check_shadow(int e, int programmed, int capture_edge);
`ifdef DUT_PROBES
    logic [187:0] captured;
    logic [187:0] mixed;
    logic [187:0] seen;
    bit bank;
    bank = dut.u_front_end.port_bank;
    captured = bank ? dut.u_front_end.shadow1 : dut.u_front_end.shadow0;
    seen = captured;
    if (inject == "mixed_shadow" && capture_edge == 3) begin
      mixed = captured;
      mixed[10:5] = plan_regs[programmed][2][13:8];
      if (bank)
        force dut.u_front_end.shadow1 = mixed;
      else
        force dut.u_front_end.shadow0 = mixed;
      seen = bank ? dut.u_front_end.shadow1 : dut.u_front_end.shadow0;
      if (bank) begin
        force dut.u_front_end.shadow1 = captured;
        release dut.u_front_end.shadow1;
      end else begin
        force dut.u_front_end.shadow0 = captured;
        release dut.u_front_end.shadow0;
      end
      if ((bank ? dut.u_front_end.shadow1 : dut.u_front_end.shadow0) != captured)
        finish_now("the shadow did not return to its captured value after the injection");
    end
    if (seen != shadow_image(e))
      error($sformatf("slot %0d: shadow of bank %0d holds %h, expected %h", e, bank, seen, shadow_image(e)));
`endif
  endtask

  // The first chip of slot e is accepted on edge capture_edge after the
  // cfg_rst_n pin falls, and its shadow holds the expected image, whole.
  task automatic cfg_reset_at_capture(int e, int capture_edge, int programmed);
    @(tick);
    plan_chip_at[e] = cycle + 1 + capture_edge;
    release_entry(e);
    @(tick);
    reset_pulse(0, 1, -1);
    wait_first_chip(e);
    if (plan_first_chip[e] != plan_chip_at[e])
      error($sformatf("first chip of slot %0d accepted on edge %0d after the cfg_rst_n pin fell, not edge %0d", e,
                      plan_first_chip[e] - assert_cycle, capture_edge));
    check_shadow(e, programmed, capture_edge);
  endtask

  // Resets on each core_clk cycle of the transfers between the two clocks.
  // A slot whose shadow is captured up to the second edge after the cfg_rst_n
  // pin falls takes the registers as programmed, and from the third edge on
  // their defaults, never a mixture of the two.
  task automatic run_crossing_reset();
    int small_case;
    int e;
    int programmed;
    int chain;
    int capture_edges [8] = '{1, 2, 3, 4, 5, 6, 7, 8};
    load_case(primary("small"), small_case);
    check_r8 = 1;

    e = plan_case_slot(small_case, 0, 0);
    program_entry(e);
    release_entry(e);
    wait_done(e);
    programmed = e;

    // core_rst_n alone beside reads of SLOTS and STATUS, cutting a slot
    for (int n = 0; n < 16; n++) begin
      e = plan_case_slot(small_case, 1, 0);
      release_entry(e);
      wait_chips(e, 200);
      core_reset_during_axi(n % 8, n >= 8);
      e = plan_case_slot(small_case, 0, 0);
      program_entry(e);
      release_entry(e);
      wait_done(e);
    end
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(1, 0);

    // core_rst_n alone beside one read, with every field of STATUS and SLOTS set
    for (int read_edge = 1; read_edge <= 4; read_edge++) begin
      core_reset_beside_read(small_case, ADDR_STATUS, read_edge);
      core_reset_beside_read(small_case, ADDR_SLOTS, read_edge);
    end
    e = plan_case_slot(small_case, 0, 0);
    program_entry(e);
    release_entry(e);
    wait_done(e);
    wait_idle();
    slots_expect(1, 0);

    // cfg_rst_n alone around the edge that captures the shadow
    chain = 1;
    foreach (capture_edges[n]) begin
      if (capture_edges[n] <= 2)
        e = plan_case_slot(small_case, chain++, 0);
      else
        e = plan_default_slot();
      program_entry(programmed);
      cfg_reset_at_capture(e, capture_edges[n], programmed);
      wait_done(e);
      wait_idle();
    end
    check_registers();
    status_expect(0, 1, 0);
    slots_expect(1 + $size(capture_edges), 0);
  endtask

  // Each reset in mid-traffic on each stream, with the sources and the sink
  // going on through the synchronizer's two edges. After a reset that clears
  // the registers, the restarted slot is a default one.
  task automatic run_port_reset();
    int small_case;
    int e;
    int restart;
    int chain;
    int completed;
    int dropped;
    bit core;
    bit cfg;
    load_case(primary("small"), small_case);
    check_r8 = 1;
    source_lag = 2;
    chain = 0;
    completed = 0;
    dropped = 0;

    for (int kind = 0; kind < 3; kind++) begin
      for (int port = 0; port < 3; port++) begin
        core = kind != 1;
        cfg = kind != 0;

        // A dropped slot clears the tail once the case's slots are used up.
        if (chain == case_slots[small_case]) begin
          e = plan_case_slot(small_case, 0, 1);
          program_entry(e);
          release_entry(e);
          wait_done(e);
          dropped++;
          chain = 0;
        end
        e = plan_case_slot(small_case, chain, 0);
        program_entry(e);
        release_entry(e);

        // mid-chips, mid-estimates, or with a symbol on offer
        case (port)
          0: wait_chips(e, SLOT_CHIPS / 2);
          1: begin
            wait_estimates(e, plan_chest_words[e] / 2);
            while (!post.chest_ready)
              @(tick);
          end
          default: begin
            wait_symbols(e, plan_sym_count[e] / 2);
            while (!post.sym_valid)
              @(tick);
          end
        endcase

        restart = -1;
        if (!cfg)
          restart = plan_case_slot(small_case, 0, 0);
        else if (core && port == 0)
          restart = plan_default_slot();
        reset_pulse(core, cfg, restart);
        fork
          first_access_after_reset(ADDR_SIZE);
          if (restart >= 0)
            expect_first_chip(restart);
        join
        check_registers();

        if (core) begin
          completed = 0;
          dropped = 0;
          chain = 0;
        end
        if (!core) begin
          wait_done(e);
          completed++;
          chain++;
        end else if (restart >= 0) begin
          wait_done(restart);
          completed++;
          chain = 1;
        end
        wait_idle();
        status_expect(0, completed > 0 ? 1 : 0, 0);
        slots_expect(completed, dropped);
      end
    end
  endtask

  // Power-up from random flops and memories. With +first=core or +first=cfg
  // that reset acts alone first and then the other one alone, and with
  // +first=both the two act together, each for the minimum four cycles. A
  // domain is not judged before its own reset.
  logic [63:0] start_noise;

  task automatic random_power_up();
    string first;
    if (!$value$plusargs("first=%s", first))
      first = "both";
    if (start_noise == 0)
      finish_now("random_start needs +verilator+rand+reset+2, as the bench's flops started at zero");
    case (first)
      "core": begin
        cfg_rst_n = 1;
        cfg_known = 0;
        wait_cycles(4);
        core_rst_n = 1;
        release_cycle = cycle;
        expect_quiet(64);
        reset_pulse(0, 1, -1);
        cfg_known = 1;
        first_write_after_reset(0, ADDR_NOISE, $urandom_range(65535));
      end
      "cfg": begin
        core_rst_n = 1;
        core_known = 0;
        streams_halted = 1;
        wait_cycles(4);
        cfg_rst_n = 1;
        release_cycle = cycle;
        first_write_after_reset(0, ADDR_NOISE, $urandom_range(65535));
        check_registers();
        core_known = 1;
        reset_pulse(1, 0, -1);
        expect_quiet(64);
      end
      "both": begin
        wait_cycles(4);
        core_rst_n = 1;
        cfg_rst_n = 1;
        release_cycle = cycle;
        first_write_after_reset(0, ADDR_NOISE, $urandom_range(65535));
        expect_quiet(64);
      end
      default: finish_now($sformatf("unknown +first=%s", first));
    endcase
  endtask

  task automatic run_random_start();
    int id;
    int e;
    check_registers();
    status_expect(0, 0, 0);
    slots_expect(0, 0);

    load_case(primary("workload"), id);
    e = plan_case_slot(id, 0, 0);
    check_r8 = 1;
    program_entry(e);
    release_entry(e);
    wait_done(e);
    wait_idle();
    status_expect(0, 1, 0);
    slots_expect(1, 0);
  endtask

  // sym_ready is held low for 2,000 cycles from the first symbol of a pair,
  // longer than the pair's regeneration, while the next pair or the next slot
  // waits for the d words still to be sent. The next slot's estimates may
  // then start with symbols outstanding, so R8 is not checked here.
  localparam int PAIR_HOLD_CYCLES = 2000;

  task automatic run_pair_stall();
    int workload;
    int two_pass;
    int e [5];
    load_case(primary("workload"), workload);
    load_case("two_pass", two_pass);
    e[0] = plan_case_slot(workload, 0, 0);
    e[1] = plan_case_slot(workload, 1, 0);
    e[2] = plan_case_slot(workload, 2, 0);
    e[3] = plan_case_slot(workload, 3, 1);
    e[4] = plan_case_slot(two_pass, 0, 0);
    plan_hold[e[0]] = 0;
    plan_hold[e[1]] = 22 * plan_k[e[1]];
    plan_hold[e[4]] = 0;
    sym_pace = HOLD;
    hold_cycles = PAIR_HOLD_CYCLES;
    run_pipelined(0, plan_len - 1);
    wait_idle();
    slots_expect(4, 1);
  endtask

  // End of run
  task automatic finish_run();
    int checked;
    wait_cycles(200);
    for (int e = 0; e < plan_len; e++) begin
      if (plan_abandoned[e] || entry_done(e))
        continue;
      error($sformatf("slot %0d incomplete: %0d of %0d chips, %0d of %0d estimates, %0d of %0d symbols", e,
                      plan_chips[e], SLOT_CHIPS, plan_chest[e], plan_chest_words[e], plan_syms[e],
                      plan_sym_count[e]));
    end
    for (int e = 0; e < plan_len; e++)
      if (plan_bad[e] > 0)
        note($sformatf("slot %0d: %0d of %0d symbols wrong", e, plan_bad[e], plan_sym_count[e]));
    if (!axi_idle())
      error("AXI transfers still outstanding at the end");
    if (stopping)
      return;
    checked = 0;
    for (int e = 0; e < plan_len; e++)
      if (plan_check[e])
        checked += plan_syms[e];
    $display("%s: %0d cycles, %0d soft symbols checked against the model, %0d errors", test_name, cycle,
             checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic void init_state();
    core_clk = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    samp_valid = 0;
    samp_data = 0;
    chest_valid = 0;
    chest_data = 0;
    sym_ready = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    errors = 0;
    stopping = 0;
    cycle = 0;
    last_activity = 0;
    core_rise_time = -1.0;
    core_fall_time = -1.0;
    for (int i = 0; i < $size(slot_mem); i++)
      slot_mem[i] = EMPTY;
    for (int i = 0; i < $size(samp_mem); i++)
      samp_mem[i] = EMPTY;
    for (int i = 0; i < $size(chest_mem); i++)
      chest_mem[i] = EMPTY;
    for (int i = 0; i < $size(expect_mem); i++)
      expect_mem[i] = EMPTY;
    slot_fill = 0;
    samp_fill = 0;
    chest_fill = 0;
    expect_fill = 0;
    case_count = 0;
    plan_len = 0;
    default_samp_base = -1;
    default_chest_base = -1;
    default_expect_base = -1;
    for (int e = 0; e < PLAN; e++) begin
      plan_chips[e] = 0;
      plan_probe[e] = 0;
    end

    for (int i = 0; i < 3; i++) begin
      low_edges[i] = 0;
      release_edges[i] = 1000000;
      last_low[i] = 0;
    end
    release_cycle = 0;
    assert_cycle = 0;
    source_lag = 0;
    pulse_count = 0;
    last_pulse = -1;

    samp_pace = FAST;
    samp_percent = 100;
    chest_pace = FAST;
    chest_percent = 100;
    sym_pace = FAST;
    sym_percent = 100;
    chest_after_chips = 0;
    check_r8 = 0;
    streams_halted = 0;
    samp_release = 0;
    chest_release = 0;
    samp_entry = 0;
    samp_chip = 0;
    chest_entry = 0;
    chest_word = 0;
    sym_entry = 0;
    sym_word = 0;
    epoch_base = 0;
    rate_origin = 0;
    rate_words = 0;
    stretch_left = 0;
    stretch_kind = 0;
    hold_cycles = 0;
    hold_left = 0;
    hold_entry = -1;
    core_known = 1;
    cfg_known = 1;

    reg_model_reset();
    write_queue.delete();
    read_queue.delete();
    b_pending.delete();
    r_pending.delete();
    aw_busy = 0;
    ar_busy = 0;
    bready_hold = 0;
    rready_hold = 0;
    awready_before = 0;
    axi_next_id = 0;
    probe_cycle = -1;
    junk_stop = 1;
    junk_running = 0;
    next_entry = -1;
  endfunction

  // Power-up: core_rst_n goes 18 cycles ahead of cfg_rst_n, and the AXI
  // master sees eight cfg_clk_out pulses in between.
  task automatic power_up();
    int pulses;
    wait_cycles(6);
    core_rst_n = 1;
    pulses = pulse_count;
    wait_cycles(18);
    if (pulse_count - pulses != 8)
      error($sformatf("%0d cfg_clk_out pulses between the releases of core_rst_n and cfg_rst_n, expected 8",
                      pulse_count - pulses));
    cfg_rst_n = 1;
    wait_cycles(4);
  endtask

  initial begin : main
    init_state();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
`ifdef DUT_PROBES
    if (inject != "" && inject != "mixed_shadow")
      finish_now($sformatf("unknown +inject=%s", inject));
`else
    if (inject != "")
      finish_now("+inject needs a bench built with DUT_PROBES");
`endif
    case (test_name)
      "workload": max_cycles = 330000;
      "two_pass", "two_pass_rate", "two_pass_early", "schedule", "backpressure", "core_reset", "mixed", "regen_reset", "pair_stall":
        max_cycles = 400000;
      "crossing_reset": max_cycles = 480000;
      default: max_cycles = 200000;
    endcase
    void'($value$plusargs("max_cycles=%d", max_cycles));
    idle_limit = 100000;
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);

    fork
      run_clock();
    join_none
    if (test_name == "random_start")
      random_power_up();
    else
      power_up();

    case (test_name)
      "workload": run_workload();
      "two_pass": run_two_pass();
      "two_pass_rate": run_two_pass_rate(0);
      "two_pass_early": run_two_pass_rate(1);
      "small": run_small();
      "backpressure": run_backpressure();
      "mixed": run_mixed();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_reset": run_both_reset();
      "dropped": run_dropped();
      "axi": run_axi();
      "schedule": run_schedule();
      "regen_reset": run_regen_reset();
      "latency": run_latency();
      "crossing_reset": run_crossing_reset();
      "port_reset": run_port_reset();
      "random_start": run_random_start();
      "pair_stall": run_pair_stall();
      "saturation": run_saturation();
      default: finish_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
