// Silvereye-JD joint detector, top level.
// The phase units drive the shared lanes and banks only while they are busy and
// zeros otherwise, so their requests are ORed here. The vector bank is the one
// place where two units ask at once, and the regenerator goes first there.
module joint_detector #(
    parameter LANES = 4
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        cfg_rst_n,

    input  wire        samp_valid,
    output wire        samp_ready,
    input  wire [15:0] samp_data,

    input  wire        chest_valid,
    output wire        chest_ready,
    input  wire [23:0] chest_data,

    output wire        sym_valid,
    input  wire        sym_ready,
    output wire [15:0] sym_data,
    output wire [3:0]  sym_code,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire        cfg_clk_out,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // clocks and resets
    wire rst_n;
    wire cfg_rst_n_sync;
    wire cfg_clk;

    clock_reset u_clock_reset (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .core_rst_n_sync (rst_n),
        .cfg_rst_n_sync  (cfg_rst_n_sync),
        .cfg_clk         (cfg_clk),
        .cfg_clk_out     (cfg_clk_out)
    );

    // configuration interface
    wire         write_valid;
    wire [9:0]   write_address;
    wire [31:0]  write_data;
    wire [3:0]   write_strobe;
    wire         write_error;
    wire [9:0]   read_address;
    wire [31:0]  read_data;
    wire         read_error;

    wire [4:0]   reg_k;
    wire [5:0]   reg_w;
    wire         reg_two_pass;
    wire         reg_enable;
    wire [4:0]   reg_sr;
    wire [4:0]   reg_sy;
    wire [4:0]   reg_rg;
    wire [15:0]  reg_noise;
    wire [15:0]  reg_scramble;
    wire [127:0] reg_midamble;

    wire         status_busy;
    wire         status_pivot_clamp;
    wire         tail_valid;
    wire [15:0]  slots_completed;
    wire [15:0]  slots_dropped;
    wire         pivot_clamp_clear;

    axi_lite_slave u_axi (
        .clk            (cfg_clk),
        .rst_n          (cfg_rst_n_sync),
        .scan_en        (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_strobe   (write_strobe),
        .write_error    (write_error),
        .read_address   (read_address),
        .read_data      (read_data),
        .read_error     (read_error)
    );

    register_file u_regs (
        .clk                (cfg_clk),
        .rst_n              (cfg_rst_n_sync),
        .core_rst_n         (rst_n),
        .scan_en            (scan_en),
        .write_valid        (write_valid),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_strobe       (write_strobe),
        .write_error        (write_error),
        .read_address       (read_address),
        .read_data          (read_data),
        .read_error         (read_error),
        .status_busy        (status_busy),
        .status_tail_valid  (tail_valid),
        .status_pivot_clamp (status_pivot_clamp),
        .slots_completed    (slots_completed),
        .slots_dropped      (slots_dropped),
        .pivot_clamp_clear  (pivot_clamp_clear),
        .reg_k              (reg_k),
        .reg_w              (reg_w),
        .reg_two_pass       (reg_two_pass),
        .reg_enable         (reg_enable),
        .reg_sr             (reg_sr),
        .reg_sy             (reg_sy),
        .reg_rg             (reg_rg),
        .reg_noise          (reg_noise),
        .reg_scramble       (reg_scramble),
        .reg_midamble       (reg_midamble)
    );

    // slot configuration
    wire [4:0]   cfg_k;
    wire [5:0]   cfg_w;
    wire         cfg_two_pass;
    wire         cfg_enable;
    wire [4:0]   cfg_sr;
    wire [4:0]   cfg_sy;
    wire [4:0]   cfg_rg;
    wire [15:0]  cfg_noise;
    wire [15:0]  cfg_scramble;
    wire [127:0] cfg_midamble;

    // bank requests, one bundle per unit and bank
    wire         samp0_en;
    wire         samp0_we;
    wire [8:0]   samp0_addr;
    wire [31:0]  samp0_wdata;
    wire [31:0]  samp0_rdata;
    wire         samp1_en;
    wire         samp1_we;
    wire [8:0]   samp1_addr;
    wire [31:0]  samp1_wdata;
    wire [31:0]  samp1_rdata;

    wire         builder_ccr0_en;
    wire         builder_ccr0_we;
    wire [8:0]   builder_ccr0_addr;
    wire [31:0]  builder_ccr0_wdata;
    wire         builder_ccr1_en;
    wire         builder_ccr1_we;
    wire [8:0]   builder_ccr1_addr;
    wire [31:0]  builder_ccr1_wdata;
    wire         builder_chol0_en;
    wire         builder_chol0_we;
    wire [8:0]   builder_chol0_addr;
    wire [31:0]  builder_chol0_wdata;
    wire         builder_chol1_en;
    wire         builder_chol1_we;
    wire [8:0]   builder_chol1_addr;
    wire [31:0]  builder_chol1_wdata;
    wire         builder_chol2_en;
    wire         builder_chol2_we;
    wire [8:0]   builder_chol2_addr;
    wire [31:0]  builder_chol2_wdata;
    wire         builder_vec_en;
    wire         builder_vec_we;
    wire [8:0]   builder_vec_addr;
    wire [31:0]  builder_vec_wdata;
    wire         builder_tail_en;
    wire         builder_tail_we;
    wire [7:0]   builder_tail_addr;
    wire [31:0]  builder_tail_wdata;

    wire         factorizer_chol0_en;
    wire         factorizer_chol0_we;
    wire [8:0]   factorizer_chol0_addr;
    wire [31:0]  factorizer_chol0_wdata;
    wire         factorizer_chol1_en;
    wire         factorizer_chol1_we;
    wire [8:0]   factorizer_chol1_addr;
    wire [31:0]  factorizer_chol1_wdata;
    wire         factorizer_chol2_en;
    wire         factorizer_chol2_we;
    wire [8:0]   factorizer_chol2_addr;
    wire [31:0]  factorizer_chol2_wdata;

    wire         substitution_chol0_en;
    wire [8:0]   substitution_chol0_addr;
    wire         substitution_chol1_en;
    wire [8:0]   substitution_chol1_addr;
    wire         substitution_chol2_en;
    wire [8:0]   substitution_chol2_addr;
    wire         substitution_vec_en;
    wire         substitution_vec_we;
    wire [8:0]   substitution_vec_addr;
    wire [31:0]  substitution_vec_wdata;

    wire         regenerator_ccr0_en;
    wire [8:0]   regenerator_ccr0_addr;
    wire         regenerator_ccr1_en;
    wire [8:0]   regenerator_ccr1_addr;
    wire         regenerator_vec_en;
    wire [8:0]   regenerator_vec_addr;
    wire         regenerator_tail_en;
    wire         regenerator_tail_we;
    wire [7:0]   regenerator_tail_addr;
    wire [31:0]  regenerator_tail_wdata;

    wire         symbols_vec_en;
    wire [8:0]   symbols_vec_addr;

    wire         front_tail_en;
    wire [7:0]   front_tail_addr;

    wire [31:0]  ccr0_rdata;
    wire [31:0]  ccr1_rdata;
    wire [31:0]  chol0_rdata;
    wire [31:0]  chol1_rdata;
    wire [31:0]  chol2_rdata;
    wire [31:0]  vec_rdata;
    wire [31:0]  tail_rdata;

    // estimates and chip reads between front end and builder
    wire         est_valid;
    wire         est_ready;
    wire [23:0]  est_data;

    wire         cr_valid;
    wire         cr_bank;
    wire [9:0]   cr_chip;
    wire         cr_zero;
    wire         cr_sub;
    wire [7:0]   cr_tail_addr;
    wire         cr_data_valid;
    wire [31:0]  cr_data;

    // phase handshakes
    wire [1:0]   bank_started;
    wire [1:0]   bank_full;
    wire [1:0]   bank_release;
    wire [187:0] shadow0;
    wire [187:0] shadow1;

    wire         phase_pair;
    wire         phase_pass;
    wire         phase_bank;
    wire         estimates_start;
    wire         build_start;
    wire [1:0]   build_command;
    wire         build_done;
    wire         factor_start;
    wire         factor_done;
    wire         substitution_start;
    wire         substitution_done;
    wire         regeneration_start;
    wire         regeneration_done;
    wire         symbols_start;
    wire         symbols_done;
    wire         pivot_clamp;

    // lane commands, one set per unit
    wire             builder_lc_valid;
    wire [LANES-1:0] builder_lc_mask;
    wire [31:0]      builder_lc_bus0;
    wire [5:0]       builder_lc_addr0;
    wire             builder_lc_conj_a;
    wire             builder_lc_first;
    wire             builder_lc_last;
    wire [1:0]       builder_lc_post;
    wire [5:0]       builder_lc_shift;
    wire [15:0]      builder_lc_tag;
    wire [LANES-1:0] builder_fw0_mask;
    wire [5:0]       builder_fw0_addr;
    wire [31:0]      builder_fw0_data;

    wire             factorizer_lc_valid;
    wire [LANES-1:0] factorizer_lc_mask;
    wire [31:0]      factorizer_lc_bus0;
    wire [5:0]       factorizer_lc_addr0;
    wire             factorizer_lc_conj_a;
    wire             factorizer_lc_load;
    wire             factorizer_lc_shift14;
    wire             factorizer_lc_local;
    wire             factorizer_lc_first;
    wire [LANES-1:0] factorizer_lw_mask;
    wire [31:0]      factorizer_lw_data;
    wire             factorizer_lc_neg;
    wire             factorizer_lc_last;
    wire [1:0]       factorizer_lc_post;
    wire [15:0]      factorizer_lc_m;
    wire [4:0]       factorizer_lc_e;
    wire [15:0]      factorizer_lc_tag;
    wire [LANES-1:0] factorizer_fw0_mask;
    wire [5:0]       factorizer_fw0_addr;
    wire [31:0]      factorizer_fw0_data;
    wire [LANES-1:0] factorizer_fw1_mask;
    wire [5:0]       factorizer_fw1_addr;
    wire [31:0]      factorizer_fw1_data;

    wire             substitution_lc_valid;
    wire [LANES-1:0] substitution_lc_mask;
    wire [31:0]      substitution_lc_bus0;
    wire [5:0]       substitution_lc_addr0;
    wire             substitution_lc_conj_a;
    wire             substitution_lc_first;
    wire             substitution_lc_neg;
    wire             substitution_lc_last;
    wire [1:0]       substitution_lc_post;
    wire [15:0]      substitution_lc_m;
    wire [4:0]       substitution_lc_e;
    wire [15:0]      substitution_lc_tag;
    wire [LANES-1:0] substitution_fw0_mask;
    wire [5:0]       substitution_fw0_addr;
    wire [31:0]      substitution_fw0_data;
    wire [LANES-1:0] substitution_fw1_mask;
    wire [5:0]       substitution_fw1_addr;
    wire [31:0]      substitution_fw1_data;

    wire             regenerator_lc_valid;
    wire [LANES-1:0] regenerator_lc_mask;
    wire [5:0]       regenerator_lc_addr0;
    wire             regenerator_lc_local;
    wire             regenerator_lc_first;
    wire             regenerator_lc_last;
    wire [1:0]       regenerator_lc_post;
    wire [5:0]       regenerator_lc_shift;
    wire [15:0]      regenerator_lc_tag;
    wire [LANES-1:0] regenerator_fw0_mask;
    wire [5:0]       regenerator_fw0_addr;
    wire [31:0]      regenerator_fw0_data;
    wire [LANES-1:0] regenerator_lw_mask;
    wire [31:0]      regenerator_lw_data;

    // lane commands with a single source
    wire             lc_split;
    wire [31:0]      lc_bus1;
    wire [5:0]       lc_addr1;
    wire             regenerator_lc_sel;
    wire             lc_conj_f;
    wire             lc_pair;
    wire             regenerator_lw_sel;

    // lane results
    wire             res0_valid;
    wire [2:0]       res0_lane;
    wire [31:0]      res0_data;
    wire [39:0]      res0_raw_i;
    wire [39:0]      res0_raw_q;
    wire [15:0]      res0_tag;
    wire             res1_valid;
    wire [2:0]       res1_lane;
    wire [31:0]      res1_data;
    wire [39:0]      res1_raw_i;
    wire [39:0]      res1_raw_q;
    wire [15:0]      res1_tag;

    // input streams and sample banks
    front_end u_front_end (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .samp_valid      (samp_valid),
        .samp_ready      (samp_ready),
        .samp_data       (samp_data),
        .chest_valid     (chest_valid),
        .chest_ready     (chest_ready),
        .chest_data      (chest_data),
        .est_valid       (est_valid),
        .est_ready       (est_ready),
        .est_data        (est_data),
        .estimates_start (estimates_start),
        .cfg_k           (cfg_k),
        .cfg_w           (cfg_w),
        .reg_k           (reg_k),
        .reg_w           (reg_w),
        .reg_two_pass    (reg_two_pass),
        .reg_enable      (reg_enable),
        .reg_sr          (reg_sr),
        .reg_sy          (reg_sy),
        .reg_rg          (reg_rg),
        .reg_noise       (reg_noise),
        .reg_scramble    (reg_scramble),
        .reg_midamble    (reg_midamble),
        .shadow0         (shadow0),
        .shadow1         (shadow1),
        .bank_started    (bank_started),
        .bank_full       (bank_full),
        .bank_release    (bank_release),
        .samp0_en        (samp0_en),
        .samp0_we        (samp0_we),
        .samp0_addr      (samp0_addr),
        .samp0_wdata     (samp0_wdata),
        .samp0_rdata     (samp0_rdata),
        .samp1_en        (samp1_en),
        .samp1_we        (samp1_we),
        .samp1_addr      (samp1_addr),
        .samp1_wdata     (samp1_wdata),
        .samp1_rdata     (samp1_rdata),
        .cr_valid        (cr_valid),
        .cr_bank         (cr_bank),
        .cr_chip         (cr_chip),
        .cr_zero         (cr_zero),
        .cr_sub          (cr_sub),
        .cr_tail_addr    (cr_tail_addr),
        .cr_data_valid   (cr_data_valid),
        .cr_data         (cr_data),
        .tail_en         (front_tail_en),
        .tail_addr       (front_tail_addr),
        .tail_rdata      (tail_rdata)
    );

    // phase schedule
    slot_sequencer u_sequencer (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .bank_started       (bank_started),
        .bank_full          (bank_full),
        .bank_release       (bank_release),
        .shadow0            (shadow0),
        .shadow1            (shadow1),
        .cfg_k              (cfg_k),
        .cfg_w              (cfg_w),
        .cfg_two_pass       (cfg_two_pass),
        .cfg_enable         (cfg_enable),
        .cfg_sr             (cfg_sr),
        .cfg_sy             (cfg_sy),
        .cfg_rg             (cfg_rg),
        .cfg_noise          (cfg_noise),
        .cfg_scramble       (cfg_scramble),
        .cfg_midamble       (cfg_midamble),
        .phase_pair         (phase_pair),
        .phase_pass         (phase_pass),
        .phase_bank         (phase_bank),
        .tail_valid         (tail_valid),
        .estimates_start    (estimates_start),
        .build_start        (build_start),
        .build_command      (build_command),
        .build_done         (build_done),
        .factor_start       (factor_start),
        .factor_done        (factor_done),
        .substitution_start (substitution_start),
        .substitution_done  (substitution_done),
        .regeneration_start (regeneration_start),
        .regeneration_done  (regeneration_done),
        .symbols_start      (symbols_start),
        .symbols_done       (symbols_done),
        .pivot_clamp        (pivot_clamp),
        .pivot_clamp_clear  (pivot_clamp_clear),
        .status_busy        (status_busy),
        .status_pivot_clamp (status_pivot_clamp),
        .slots_completed    (slots_completed),
        .slots_dropped      (slots_dropped)
    );

    // estimates, band correlation, matched filter
    system_builder #(
        .LANES (LANES)
    ) u_builder (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (build_start),
        .command       (build_command),
        .pair          (phase_pair),
        .pass          (phase_pass),
        .bank          (phase_bank),
        .tail_valid    (tail_valid),
        .done          (build_done),
        .cfg_k         (cfg_k),
        .cfg_w         (cfg_w),
        .cfg_enable    (cfg_enable),
        .cfg_sr        (cfg_sr),
        .cfg_sy        (cfg_sy),
        .cfg_noise     (cfg_noise),
        .cfg_scramble  (cfg_scramble),
        .cfg_midamble  (cfg_midamble),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .est_data      (est_data),
        .cr_valid      (cr_valid),
        .cr_bank       (cr_bank),
        .cr_chip       (cr_chip),
        .cr_zero       (cr_zero),
        .cr_sub        (cr_sub),
        .cr_tail_addr  (cr_tail_addr),
        .cr_data_valid (cr_data_valid),
        .cr_data       (cr_data),
        .ccr0_en       (builder_ccr0_en),
        .ccr0_we       (builder_ccr0_we),
        .ccr0_addr     (builder_ccr0_addr),
        .ccr0_wdata    (builder_ccr0_wdata),
        .ccr0_rdata    (ccr0_rdata),
        .ccr1_en       (builder_ccr1_en),
        .ccr1_we       (builder_ccr1_we),
        .ccr1_addr     (builder_ccr1_addr),
        .ccr1_wdata    (builder_ccr1_wdata),
        .ccr1_rdata    (ccr1_rdata),
        .chol0_en      (builder_chol0_en),
        .chol0_we      (builder_chol0_we),
        .chol0_addr    (builder_chol0_addr),
        .chol0_wdata   (builder_chol0_wdata),
        .chol1_en      (builder_chol1_en),
        .chol1_we      (builder_chol1_we),
        .chol1_addr    (builder_chol1_addr),
        .chol1_wdata   (builder_chol1_wdata),
        .chol2_en      (builder_chol2_en),
        .chol2_we      (builder_chol2_we),
        .chol2_addr    (builder_chol2_addr),
        .chol2_wdata   (builder_chol2_wdata),
        .vec_en        (builder_vec_en),
        .vec_we        (builder_vec_we),
        .vec_addr      (builder_vec_addr),
        .vec_wdata     (builder_vec_wdata),
        .tail_en       (builder_tail_en),
        .tail_we       (builder_tail_we),
        .tail_addr     (builder_tail_addr),
        .tail_wdata    (builder_tail_wdata),
        .lc_valid      (builder_lc_valid),
        .lc_mask       (builder_lc_mask),
        .lc_bus0       (builder_lc_bus0),
        .lc_addr0      (builder_lc_addr0),
        .lc_conj_a     (builder_lc_conj_a),
        .lc_conj_f     (lc_conj_f),
        .lc_first      (builder_lc_first),
        .lc_last       (builder_lc_last),
        .lc_post       (builder_lc_post),
        .lc_shift      (builder_lc_shift),
        .lc_tag        (builder_lc_tag),
        .fw0_mask      (builder_fw0_mask),
        .fw0_addr      (builder_fw0_addr),
        .fw0_data      (builder_fw0_data),
        .res0_valid    (res0_valid),
        .res0_lane     (res0_lane),
        .res0_data     (res0_data),
        .res0_tag      (res0_tag),
        .res1_valid    (res1_valid),
        .res1_lane     (res1_lane),
        .res1_data     (res1_data),
        .res1_tag      (res1_tag)
    );

    // Cholesky factorization
    factorizer #(
        .LANES (LANES)
    ) u_factorizer (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (factor_start),
        .done        (factor_done),
        .pivot_clamp (pivot_clamp),
        .cfg_k       (cfg_k),
        .chol0_en    (factorizer_chol0_en),
        .chol0_we    (factorizer_chol0_we),
        .chol0_addr  (factorizer_chol0_addr),
        .chol0_wdata (factorizer_chol0_wdata),
        .chol0_rdata (chol0_rdata),
        .chol1_en    (factorizer_chol1_en),
        .chol1_we    (factorizer_chol1_we),
        .chol1_addr  (factorizer_chol1_addr),
        .chol1_wdata (factorizer_chol1_wdata),
        .chol1_rdata (chol1_rdata),
        .chol2_en    (factorizer_chol2_en),
        .chol2_we    (factorizer_chol2_we),
        .chol2_addr  (factorizer_chol2_addr),
        .chol2_wdata (factorizer_chol2_wdata),
        .chol2_rdata (chol2_rdata),
        .lc_valid    (factorizer_lc_valid),
        .lc_mask     (factorizer_lc_mask),
        .lc_bus0     (factorizer_lc_bus0),
        .lc_addr0    (factorizer_lc_addr0),
        .lc_local    (factorizer_lc_local),
        .lc_conj_a   (factorizer_lc_conj_a),
        .lc_load     (factorizer_lc_load),
        .lc_shift14  (factorizer_lc_shift14),
        .lc_first    (factorizer_lc_first),
        .lc_neg      (factorizer_lc_neg),
        .lc_last     (factorizer_lc_last),
        .lc_post     (factorizer_lc_post),
        .lc_m        (factorizer_lc_m),
        .lc_e        (factorizer_lc_e),
        .lc_tag      (factorizer_lc_tag),
        .fw0_mask    (factorizer_fw0_mask),
        .fw0_addr    (factorizer_fw0_addr),
        .fw0_data    (factorizer_fw0_data),
        .fw1_mask    (factorizer_fw1_mask),
        .fw1_addr    (factorizer_fw1_addr),
        .fw1_data    (factorizer_fw1_data),
        .lw_mask     (factorizer_lw_mask),
        .lw_data     (factorizer_lw_data),
        .res0_valid  (res0_valid),
        .res0_lane   (res0_lane),
        .res0_data   (res0_data),
        .res0_raw_i  (res0_raw_i),
        .res0_tag    (res0_tag),
        .res1_valid  (res1_valid),
        .res1_lane   (res1_lane),
        .res1_data   (res1_data),
        .res1_raw_i  (res1_raw_i),
        .res1_tag    (res1_tag)
    );

    // forward and backward substitution
    substitution #(
        .LANES (LANES)
    ) u_substitution (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (substitution_start),
        .done        (substitution_done),
        .cfg_k       (cfg_k),
        .chol0_en    (substitution_chol0_en),
        .chol0_addr  (substitution_chol0_addr),
        .chol0_rdata (chol0_rdata),
        .chol1_en    (substitution_chol1_en),
        .chol1_addr  (substitution_chol1_addr),
        .chol1_rdata (chol1_rdata),
        .chol2_en    (substitution_chol2_en),
        .chol2_addr  (substitution_chol2_addr),
        .chol2_rdata (chol2_rdata),
        .vec_en      (substitution_vec_en),
        .vec_we      (substitution_vec_we),
        .vec_addr    (substitution_vec_addr),
        .vec_wdata   (substitution_vec_wdata),
        .vec_rdata   (vec_rdata),
        .lc_valid    (substitution_lc_valid),
        .lc_mask     (substitution_lc_mask),
        .lc_split    (lc_split),
        .lc_bus0     (substitution_lc_bus0),
        .lc_bus1     (lc_bus1),
        .lc_addr0    (substitution_lc_addr0),
        .lc_addr1    (lc_addr1),
        .lc_conj_a   (substitution_lc_conj_a),
        .lc_first    (substitution_lc_first),
        .lc_neg      (substitution_lc_neg),
        .lc_last     (substitution_lc_last),
        .lc_post     (substitution_lc_post),
        .lc_m        (substitution_lc_m),
        .lc_e        (substitution_lc_e),
        .lc_pair     (lc_pair),
        .lc_tag      (substitution_lc_tag),
        .fw0_mask    (substitution_fw0_mask),
        .fw0_addr    (substitution_fw0_addr),
        .fw0_data    (substitution_fw0_data),
        .fw1_mask    (substitution_fw1_mask),
        .fw1_addr    (substitution_fw1_addr),
        .fw1_data    (substitution_fw1_data),
        .res0_valid  (res0_valid),
        .res0_data   (res0_data),
        .res0_tag    (res0_tag),
        .res1_valid  (res1_valid),
        .res1_data   (res1_data)
    );

    // tail and head regeneration
    regenerator #(
        .LANES (LANES)
    ) u_regenerator (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (regeneration_start),
        .pair         (phase_pair),
        .pass         (phase_pass),
        .bank         (phase_bank),
        .done         (regeneration_done),
        .cfg_k        (cfg_k),
        .cfg_w        (cfg_w),
        .cfg_two_pass (cfg_two_pass),
        .cfg_rg       (cfg_rg),
        .ccr0_en      (regenerator_ccr0_en),
        .ccr0_addr    (regenerator_ccr0_addr),
        .ccr0_rdata   (ccr0_rdata),
        .ccr1_en      (regenerator_ccr1_en),
        .ccr1_addr    (regenerator_ccr1_addr),
        .ccr1_rdata   (ccr1_rdata),
        .vec_en       (regenerator_vec_en),
        .vec_addr     (regenerator_vec_addr),
        .vec_rdata    (vec_rdata),
        .tail_en      (regenerator_tail_en),
        .tail_we      (regenerator_tail_we),
        .tail_addr    (regenerator_tail_addr),
        .tail_wdata   (regenerator_tail_wdata),
        .tail_rdata   (tail_rdata),
        .lc_valid     (regenerator_lc_valid),
        .lc_mask      (regenerator_lc_mask),
        .lc_addr0     (regenerator_lc_addr0),
        .lc_local     (regenerator_lc_local),
        .lc_sel       (regenerator_lc_sel),
        .lc_first     (regenerator_lc_first),
        .lc_last      (regenerator_lc_last),
        .lc_post      (regenerator_lc_post),
        .lc_shift     (regenerator_lc_shift),
        .lc_tag       (regenerator_lc_tag),
        .fw0_mask     (regenerator_fw0_mask),
        .fw0_addr     (regenerator_fw0_addr),
        .fw0_data     (regenerator_fw0_data),
        .lw_mask      (regenerator_lw_mask),
        .lw_sel       (regenerator_lw_sel),
        .lw_data      (regenerator_lw_data),
        .res0_valid   (res0_valid),
        .res0_lane    (res0_lane),
        .res0_data    (res0_data),
        .res0_tag     (res0_tag),
        .res1_data    (res1_data)
    );

    // soft-symbol output, after the regenerator on the vector bank
    symbol_output u_symbol_output (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (symbols_start),
        .done      (symbols_done),
        .cfg_k     (cfg_k),
        .vec_grant (~regenerator_vec_en),
        .vec_en    (symbols_vec_en),
        .vec_addr  (symbols_vec_addr),
        .vec_rdata (vec_rdata),
        .sym_valid (sym_valid),
        .sym_ready (sym_ready),
        .sym_data  (sym_data),
        .sym_code  (sym_code)
    );

    // lane command OR
    wire             lc_valid = builder_lc_valid | factorizer_lc_valid | substitution_lc_valid | regenerator_lc_valid;
    wire [LANES-1:0] lc_mask = builder_lc_mask | factorizer_lc_mask | substitution_lc_mask | regenerator_lc_mask;
    wire [31:0]      lc_bus0 = builder_lc_bus0 | factorizer_lc_bus0 | substitution_lc_bus0;
    wire [5:0]       lc_addr0 = builder_lc_addr0 | factorizer_lc_addr0 | substitution_lc_addr0 | regenerator_lc_addr0;
    wire             lc_local = factorizer_lc_local | regenerator_lc_local;
    wire             lc_sel = regenerator_lc_sel;
    wire             lw_sel = regenerator_lw_sel;
    wire             lc_conj_a = builder_lc_conj_a | factorizer_lc_conj_a | substitution_lc_conj_a;
    wire             lc_load = factorizer_lc_load;
    wire             lc_shift14 = factorizer_lc_shift14;
    wire             lc_first = builder_lc_first | factorizer_lc_first | substitution_lc_first | regenerator_lc_first;
    wire             lc_neg = factorizer_lc_neg | substitution_lc_neg;
    wire             lc_last = builder_lc_last | factorizer_lc_last | substitution_lc_last | regenerator_lc_last;
    wire [1:0]       lc_post = builder_lc_post | factorizer_lc_post | substitution_lc_post | regenerator_lc_post;
    wire [5:0]       lc_shift = builder_lc_shift | regenerator_lc_shift;
    wire [15:0]      lc_m = factorizer_lc_m | substitution_lc_m;
    wire [4:0]       lc_e = factorizer_lc_e | substitution_lc_e;
    wire [15:0]      lc_tag = builder_lc_tag | factorizer_lc_tag | substitution_lc_tag | regenerator_lc_tag;

    wire [LANES-1:0] fw0_mask = builder_fw0_mask | factorizer_fw0_mask | substitution_fw0_mask | regenerator_fw0_mask;
    wire [5:0]       fw0_addr = builder_fw0_addr | factorizer_fw0_addr | substitution_fw0_addr | regenerator_fw0_addr;
    wire [31:0]      fw0_data = builder_fw0_data | factorizer_fw0_data | substitution_fw0_data | regenerator_fw0_data;
    wire [LANES-1:0] fw1_mask = factorizer_fw1_mask | substitution_fw1_mask;
    wire [5:0]       fw1_addr = factorizer_fw1_addr | substitution_fw1_addr;
    wire [31:0]      fw1_data = factorizer_fw1_data | substitution_fw1_data;
    wire [LANES-1:0] lw_mask = factorizer_lw_mask | regenerator_lw_mask;
    wire [31:0]      lw_data = factorizer_lw_data | regenerator_lw_data;

    // lanes
    lane_array #(
        .LANES (LANES)
    ) u_lanes (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .lc_valid   (lc_valid),
        .lc_mask    (lc_mask),
        .lc_split   (lc_split),
        .lc_bus0    (lc_bus0),
        .lc_bus1    (lc_bus1),
        .lc_addr0   (lc_addr0),
        .lc_addr1   (lc_addr1),
        .lc_local   (lc_local),
        .lc_sel     (lc_sel),
        .lc_conj_a  (lc_conj_a),
        .lc_conj_f  (lc_conj_f),
        .lc_load    (lc_load),
        .lc_shift14 (lc_shift14),
        .lc_first   (lc_first),
        .lc_neg     (lc_neg),
        .lc_last    (lc_last),
        .lc_post    (lc_post),
        .lc_shift   (lc_shift),
        .lc_m       (lc_m),
        .lc_e       (lc_e),
        .lc_pair    (lc_pair),
        .lc_tag     (lc_tag),
        .fw0_mask   (fw0_mask),
        .fw0_addr   (fw0_addr),
        .fw0_data   (fw0_data),
        .fw1_mask   (fw1_mask),
        .fw1_addr   (fw1_addr),
        .fw1_data   (fw1_data),
        .lw_mask    (lw_mask),
        .lw_sel     (lw_sel),
        .lw_data    (lw_data),
        .res0_valid (res0_valid),
        .res0_lane  (res0_lane),
        .res0_data  (res0_data),
        .res0_raw_i (res0_raw_i),
        .res0_raw_q (res0_raw_q),
        .res0_tag   (res0_tag),
        .res1_valid (res1_valid),
        .res1_lane  (res1_lane),
        .res1_data  (res1_data),
        .res1_raw_i (res1_raw_i),
        .res1_raw_q (res1_raw_q),
        .res1_tag   (res1_tag)
    );

    // bank request OR
    wire        ccr0_en = builder_ccr0_en | regenerator_ccr0_en;
    wire        ccr0_we = builder_ccr0_we;
    wire [8:0]  ccr0_addr = builder_ccr0_addr | regenerator_ccr0_addr;
    wire [31:0] ccr0_wdata = builder_ccr0_wdata;

    wire        ccr1_en = builder_ccr1_en | regenerator_ccr1_en;
    wire        ccr1_we = builder_ccr1_we;
    wire [8:0]  ccr1_addr = builder_ccr1_addr | regenerator_ccr1_addr;
    wire [31:0] ccr1_wdata = builder_ccr1_wdata;

    wire        chol0_en = builder_chol0_en | factorizer_chol0_en | substitution_chol0_en;
    wire        chol0_we = builder_chol0_we | factorizer_chol0_we;
    wire [8:0]  chol0_addr = builder_chol0_addr | factorizer_chol0_addr | substitution_chol0_addr;
    wire [31:0] chol0_wdata = builder_chol0_wdata | factorizer_chol0_wdata;

    wire        chol1_en = builder_chol1_en | factorizer_chol1_en | substitution_chol1_en;
    wire        chol1_we = builder_chol1_we | factorizer_chol1_we;
    wire [8:0]  chol1_addr = builder_chol1_addr | factorizer_chol1_addr | substitution_chol1_addr;
    wire [31:0] chol1_wdata = builder_chol1_wdata | factorizer_chol1_wdata;

    wire        chol2_en = builder_chol2_en | factorizer_chol2_en | substitution_chol2_en;
    wire        chol2_we = builder_chol2_we | factorizer_chol2_we;
    wire [8:0]  chol2_addr = builder_chol2_addr | factorizer_chol2_addr | substitution_chol2_addr;
    wire [31:0] chol2_wdata = builder_chol2_wdata | factorizer_chol2_wdata;

    wire        vec_en = builder_vec_en | substitution_vec_en | regenerator_vec_en | symbols_vec_en;
    wire        vec_we = builder_vec_we | substitution_vec_we;
    wire [8:0]  vec_addr = builder_vec_addr | substitution_vec_addr | regenerator_vec_addr | symbols_vec_addr;
    wire [31:0] vec_wdata = builder_vec_wdata | substitution_vec_wdata;

    wire        tail_en = front_tail_en | builder_tail_en | regenerator_tail_en;
    wire        tail_we = builder_tail_we | regenerator_tail_we;
    wire [7:0]  tail_addr = front_tail_addr | builder_tail_addr | regenerator_tail_addr;
    wire [31:0] tail_wdata = builder_tail_wdata | regenerator_tail_wdata;

    // memories
    sram_512x32 u_samp_bank0 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (samp0_en),
        .we      (samp0_we),
        .addr    (samp0_addr),
        .wdata   (samp0_wdata),
        .rdata   (samp0_rdata)
    );

    sram_512x32 u_samp_bank1 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (samp1_en),
        .we      (samp1_we),
        .addr    (samp1_addr),
        .wdata   (samp1_wdata),
        .rdata   (samp1_rdata)
    );

    sram_512x32 u_ccr_bank0 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (ccr0_en),
        .we      (ccr0_we),
        .addr    (ccr0_addr),
        .wdata   (ccr0_wdata),
        .rdata   (ccr0_rdata)
    );

    sram_512x32 u_ccr_bank1 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (ccr1_en),
        .we      (ccr1_we),
        .addr    (ccr1_addr),
        .wdata   (ccr1_wdata),
        .rdata   (ccr1_rdata)
    );

    sram_512x32 u_chol_bank0 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (chol0_en),
        .we      (chol0_we),
        .addr    (chol0_addr),
        .wdata   (chol0_wdata),
        .rdata   (chol0_rdata)
    );

    sram_512x32 u_chol_bank1 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (chol1_en),
        .we      (chol1_we),
        .addr    (chol1_addr),
        .wdata   (chol1_wdata),
        .rdata   (chol1_rdata)
    );

    sram_512x32 u_chol_bank2 (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (chol2_en),
        .we      (chol2_we),
        .addr    (chol2_addr),
        .wdata   (chol2_wdata),
        .rdata   (chol2_rdata)
    );

    sram_512x32 u_vec_bank (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (vec_en),
        .we      (vec_we),
        .addr    (vec_addr),
        .wdata   (vec_wdata),
        .rdata   (vec_rdata)
    );

    sram_256x32 u_tail_bank (
        .clk     (core_clk),
        .scan_en (scan_en),
        .en      (tail_en),
        .we      (tail_we),
        .addr    (tail_addr),
        .wdata   (tail_wdata),
        .rdata   (tail_rdata)
    );

    // Scan chains are stitched after synthesis, so the outputs are tied off here.
    assign scan_out = 8'd0;

endmodule
