// Code-channel responses, midamble tail, band correlation and matched filter
//
// The estimates command takes a tap every four cycles and adds it into a ring of
// accumulators that turns through one row of adders, a quarter of the ring a
// cycle. The ring completes one response word per tap and holds the 31
// midamble-tail sums, which go to region H2 after the last tap. The band and
// matched-filter commands load the operand files of one code group at a time and
// stream b_a or the window chips past them, through a five-stage item pipeline in
// which a chip read (four cycles) and a code-channel read (three cycles) reach
// the lanes in the same cycle.

module system_builder #(
    parameter LANES = 4
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  start,
    input      [1:0]       command,
    input                  pair,
    input                  pass,
    input                  bank,
    input                  tail_valid,
    output reg             done,

    input      [4:0]       cfg_k,
    input      [5:0]       cfg_w,
    input                  cfg_enable,
    input      [4:0]       cfg_sr,
    input      [4:0]       cfg_sy,
    input      [15:0]      cfg_noise,
    input      [15:0]      cfg_scramble,
    input      [127:0]     cfg_midamble,

    input                  est_valid,
    output reg             est_ready,
    input      [23:0]      est_data,

    output reg             cr_valid,
    output reg             cr_bank,
    output reg [9:0]       cr_chip,
    output reg             cr_zero,
    output reg             cr_sub,
    output reg [7:0]       cr_tail_addr,
    input                  cr_data_valid,
    input      [31:0]      cr_data,

    output                 ccr0_en,
    output                 ccr0_we,
    output     [8:0]       ccr0_addr,
    output     [31:0]      ccr0_wdata,
    input      [31:0]      ccr0_rdata,

    output                 ccr1_en,
    output                 ccr1_we,
    output     [8:0]       ccr1_addr,
    output     [31:0]      ccr1_wdata,
    input      [31:0]      ccr1_rdata,

    output                 chol0_en,
    output                 chol0_we,
    output     [8:0]       chol0_addr,
    output     [31:0]      chol0_wdata,

    output                 chol1_en,
    output                 chol1_we,
    output     [8:0]       chol1_addr,
    output     [31:0]      chol1_wdata,

    output                 chol2_en,
    output                 chol2_we,
    output     [8:0]       chol2_addr,
    output     [31:0]      chol2_wdata,

    output                 vec_en,
    output                 vec_we,
    output     [8:0]       vec_addr,
    output     [31:0]      vec_wdata,

    output                 tail_en,
    output                 tail_we,
    output     [7:0]       tail_addr,
    output     [31:0]      tail_wdata,

    output reg             lc_valid,
    output reg [LANES-1:0] lc_mask,
    output reg [31:0]      lc_bus0,
    output reg [5:0]       lc_addr0,
    output reg             lc_conj_a,
    output reg             lc_conj_f,
    output reg             lc_first,
    output reg             lc_last,
    output wire [1:0]      lc_post,
    output reg [5:0]       lc_shift,
    output reg [15:0]      lc_tag,

    output reg [LANES-1:0] fw0_mask,
    output reg [5:0]       fw0_addr,
    output reg [31:0]      fw0_data,

    input                  res0_valid,
    input      [2:0]       res0_lane,
    input      [31:0]      res0_data,
    input      [15:0]      res0_tag,
    input                  res1_valid,
    input      [2:0]       res1_lane,
    input      [31:0]      res1_data,
    input      [15:0]      res1_tag
);

    localparam [1:0] COMMAND_ESTIMATES = 2'd0;
    localparam [1:0] COMMAND_BAND = 2'd1;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] TAPS = 3'd1;
    localparam [2:0] SETTLE = 3'd2;
    localparam [2:0] TAIL_OUT = 3'd3;
    localparam [2:0] LOAD = 3'd4;
    localparam [2:0] STREAM = 3'd5;
    localparam [2:0] DRAIN = 3'd6;

    localparam [2:0] TARGET_CCR0 = 3'd0;
    localparam [2:0] TARGET_CCR1 = 3'd1;
    localparam [2:0] TARGET_CHOL0 = 3'd2;
    localparam [2:0] TARGET_CHOL1 = 3'd3;
    localparam [2:0] TARGET_CHOL2 = 3'd4;
    localparam [2:0] TARGET_VEC = 3'd5;
    localparam [2:0] TARGET_TAIL = 3'd6;

    localparam [4:0] LANE_COUNT = LANES;

    // Covers the item pipeline, the lane latency and the slowest result burst.
    localparam [5:0] DRAIN_CYCLES = 6'd17 + 6'd3 * LANE_COUNT;

    // Helpers

    // Sixteen 12-bit terms need 17 bits, and only -2048 on every tap reaches +32768.
    function automatic [15:0] sat16_of17;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                sat16_of17 = value[16] ? 16'h8000 : 16'h7fff;
            end else begin
                sat16_of17 = value[15:0];
            end
        end
    endfunction

    function automatic [15:0] sat16_of21;
        input [20:0] value;
        begin
            if (value[20:15] != {6{value[15]}}) begin
                sat16_of21 = value[20] ? 16'h8000 : 16'h7fff;
            end else begin
                sat16_of21 = value[15:0];
            end
        end
    endfunction

    // a(a+1)/2, the row start of a packed lower triangle
    function automatic [6:0] triangle;
        input [3:0] a;
        reg   [7:0] product;
        begin
            product = {4'd0, a} * ({4'd0, a} + 8'd1);
            triangle = product[7:1];
        end
    endfunction

    // Command state

    (* fsm_encoding = "none" *) reg  [2:0] state;
    reg        band;
    reg        discard;
    reg  [5:0] drain_count;

    wire [4:0] k_count = cfg_k;
    wire [5:0] w_count = cfg_w;

    // Estimates: tap counters

    reg  [5:0] tap;
    reg  [3:0] code;
    reg  [4:0] tail_index;

    wire       est_take = est_valid & est_ready;
    wire       flush_turn;
    wire       flush_step;
    wire       tap_step = est_take | flush_step;
    wire       tap_wrap = discard ? (tap == w_count - 6'd1) : (tap == 6'd47);
    wire       code_last = {1'b0, code} == k_count - 5'd1;
    wire [5:0] tap_next = tap_step ? (tap_wrap ? 6'd0 : tap + 6'd1) : tap;
    wire       taps_end = tap_step & tap_wrap & code_last;
    wire       tail_last = {1'b0, tail_index} == w_count - 6'd2;

    // Estimates: midamble sign window
    // code_midamble[i] is MIDAMBLE[(i - 8k) mod 128] for the current code k, and
    // sign_window[t] is the sign of m_k[144 + t - w] for the next tap w.

    reg  [127:0] code_midamble;
    reg  [30:0]  sign_window;
    wire         midamble_clk;
    wire         window_clk;
    wire         code_change = est_take & (tap == w_count - 6'd1);
    wire [6:0]   entering_index = 7'd15 - {1'b0, tap};
    wire [127:0] next_midamble = {code_midamble[119:0], code_midamble[127:120]};

    clock_gate u_midamble_gate (
        .clk         (clk),
        .enable      ((start & (command == COMMAND_ESTIMATES)) | code_change),
        .test_enable (scan_en),
        .gated_clk   (midamble_clk)
    );

    always @(posedge midamble_clk) begin
        code_midamble <= start ? cfg_midamble : next_midamble;
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      ((start & (command == COMMAND_ESTIMATES)) | est_take),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (start) begin
            sign_window <= cfg_midamble[46:16];
        end else if (code_change) begin
            sign_window <= code_midamble[38:8];
        end else begin
            sign_window <= {sign_window[29:0], code_midamble[entering_index]};
        end
    end

    // Estimates: tap register

    reg  [11:0] tap_i;
    reg  [11:0] tap_q;
    reg  [5:0]  tap_word;
    reg  [30:0] tap_sign;
    reg  [15:0] tap_code_sign;
    wire [15:0] code_sign;
    wire [31:0] code_sign_twice = {code_sign, code_sign};
    wire [15:0] code_sign_rotated = code_sign_twice[5'd16 - {1'b0, tap[3:0]} +: 16];
    wire        tap_clk;
    wire        tap_load = est_take & ~discard;

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_load),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always @(posedge tap_clk) begin
        tap_i <= est_data[23:12];
        tap_q <= est_data[11:0];
        tap_word <= tap;
        tap_sign <= sign_window;
        tap_code_sign <= code_sign_rotated;
    end

    // Estimates: accumulator ring
    // Both sums live in a ring of four positions that turns through one row of
    // adders. Position group g holds the response words n = g mod 4 of a 16-word
    // circular buffer (b[n] at n mod 16) and the midamble tail t = g + 4i, so one
    // group shares the rotation j^(g - w) of tap w. A tap takes four turns, and its
    // completed word b[w] leaves on the turn of its group. After a code's last tap
    // the ring keeps turning, one flush word a turn. Turns with a zero term also
    // clear the ring at the start and present t in order for the read-out.

    reg  [2:0]  turns;
    reg  [1:0]  turn_group;
    reg         turn_clear;
    reg         tap_turn;
    reg  [1:0]  rotation;
    wire        ring_clear = start & (command == COMMAND_ESTIMATES);
    wire        turning = (turns != 3'd0) | flush_turn | (state == TAIL_OUT);
    wire        tap_out = tap_turn & (turn_group == tap_word[1:0]);
    wire [1:0]  out_element = flush_step ? tap[3:2] : tap_word[3:2];
    wire [2:0]  turns_next = (ring_clear | tap_load) ? 3'd4 : (turns != 3'd0 ? turns - 3'd1 : 3'd0);
    wire        clear_next = ring_clear | (turn_clear & (turns != 3'd1));
    wire [1:0]  group_next = ring_clear ? 2'd0 : turn_group + {1'b0, turning};
    wire [1:0]  rotation_next = tap_load ? 2'd0 - tap[1:0] : rotation + {1'b0, turning};

    assign flush_turn = (state == TAPS) & ~discard & (tap >= w_count) & (turns == 3'd0);
    assign flush_step = flush_turn & (turn_group == tap[1:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turns <= 3'd0;
            turn_group <= 2'd0;
            turn_clear <= 1'b0;
            tap_turn <= 1'b0;
            rotation <= 2'd0;
        end else begin
            turns <= turns_next;
            turn_group <= group_next;
            turn_clear <= clear_next;
            tap_turn <= (turns_next != 3'd0) & ~clear_next;
            rotation <= rotation_next;
        end
    end

    // Operands of the next turn
    // The rotated tap part and each element's term sign are registered one turn
    // ahead, so that a turn is a single add.

    reg  [11:0] group_i;
    reg  [11:0] group_q;
    reg  [3:0]  response_flip_i;
    reg  [3:0]  response_flip_q;
    reg  [7:0]  tail_active;
    reg  [7:0]  tail_flip_i;
    reg  [7:0]  tail_flip_q;
    wire [11:0] tap_i_next = tap_load ? est_data[23:12] : tap_i;
    wire [11:0] tap_q_next = tap_load ? est_data[11:0] : tap_q;
    wire [5:0]  word_next = tap_load ? tap : tap_word;
    wire [30:0] sign_next = tap_load ? sign_window : tap_sign;
    wire [15:0] code_sign_next = tap_load ? code_sign_rotated : tap_code_sign;
    integer     element;

    always @(posedge clk) begin : next_turn
        reg sign;
        group_i <= rotation_next[0] ? tap_q_next : tap_i_next;
        group_q <= rotation_next[0] ? tap_i_next : tap_q_next;
        for (element = 0; element < 4; element = element + 1) begin
            sign = code_sign_next[{element[1:0], group_next}];
            response_flip_i[element] <= sign ^ rotation_next[0] ^ rotation_next[1];
            response_flip_q[element] <= sign ^ rotation_next[1];
        end
        for (element = 0; element < 8; element = element + 1) begin
            sign = ({element[2:0], group_next} != 5'd31) & sign_next[{element[2:0], group_next}];
            tail_active[element] <= (turns_next != 3'd0) & ~clear_next
                & ({1'b0, element[2:0], group_next} < word_next);
            tail_flip_i[element] <= sign ^ rotation_next[0] ^ rotation_next[1];
            tail_flip_q[element] <= sign ^ rotation_next[1];
        end
    end

    // Completed words
    // A word is written from position 3 in the cycle after it leaves.

    reg         response_out;
    reg         response_bank;
    reg  [8:0]  response_addr;
    wire [16:0] response_i [0:3];
    wire [16:0] response_q [0:3];
    wire [20:0] ring_front_i [0:7];
    wire [20:0] ring_front_q [0:7];
    wire        ring_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_out <= 1'b0;
        end else begin
            response_out <= tap_out | flush_step;
        end
    end

    always @(posedge clk) begin
        if (tap_out | flush_step) begin
            response_bank <= code[3];
            response_addr <= {code[2:0], 5'd0} + {1'b0, code[2:0], 4'd0} + (flush_step ? {3'd0, tap} : {3'd0, tap_word});
        end
    end

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (turning),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    genvar slot;

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_code_sign
            localparam [3:0] Q = slot;
            assign code_sign[slot] = (^(code & Q)) ^ cfg_scramble[slot];
        end

        for (slot = 0; slot < 4; slot = slot + 1) begin : g_response
            localparam [1:0] E = slot;
            reg  [16:0] position_i [0:3];
            reg  [16:0] position_q [0:3];
            reg  [3:0]  spent;
            wire        flip_i = tap_turn & response_flip_i[slot];
            wire        flip_q = tap_turn & response_flip_q[slot];
            wire [16:0] addend_i = ({{5{group_i[11]}}, group_i} & {17{tap_turn}}) ^ {17{flip_i}};
            wire [16:0] addend_q = ({{5{group_q[11]}}, group_q} & {17{tap_turn}}) ^ {17{flip_q}};
            wire [16:0] front_i = position_i[0] & {17{~spent[0]}};
            wire [16:0] front_q = position_q[0] & {17{~spent[0]}};
            wire        leaving = (tap_out | flush_step) & (out_element == E);

            // A negative term is (x ^ 1) + 1, and its 1 enters below bit 0 so that
            // one adder takes both.
            wire [17:0] carried_i = {front_i, 1'b1} + {addend_i, flip_i};
            wire [17:0] carried_q = {front_q, 1'b1} + {addend_q, flip_q};

            // A word that has left stays in the ring, marked spent, and counts as
            // zero on its next turn, where it starts b[n + 16].
            always @(posedge ring_clk) begin
                position_i[0] <= position_i[1];
                position_i[1] <= position_i[2];
                position_i[2] <= position_i[3];
                position_i[3] <= carried_i[17:1] & {17{~turn_clear}};
                position_q[0] <= position_q[1];
                position_q[1] <= position_q[2];
                position_q[2] <= position_q[3];
                position_q[3] <= carried_q[17:1] & {17{~turn_clear}};
                spent <= {leaving & ~turn_clear, spent[3:1]};
            end

            assign response_i[slot] = position_i[3];
            assign response_q[slot] = position_q[3];
        end

        for (slot = 0; slot < 8; slot = slot + 1) begin : g_tail
            reg  [20:0] position_i [0:3];
            reg  [20:0] position_q [0:3];
            wire        active = tail_active[slot];
            wire        flip_i = active & tail_flip_i[slot];
            wire        flip_q = active & tail_flip_q[slot];
            wire [20:0] addend_i = ({{9{group_i[11]}}, group_i} & {21{active}}) ^ {21{flip_i}};
            wire [20:0] addend_q = ({{9{group_q[11]}}, group_q} & {21{active}}) ^ {21{flip_q}};
            wire [21:0] carried_i = {position_i[0], 1'b1} + {addend_i, flip_i};
            wire [21:0] carried_q = {position_q[0], 1'b1} + {addend_q, flip_q};

            always @(posedge ring_clk) begin
                position_i[0] <= position_i[1];
                position_i[1] <= position_i[2];
                position_i[2] <= position_i[3];
                position_i[3] <= carried_i[21:1] & {21{~turn_clear}};
                position_q[0] <= position_q[1];
                position_q[1] <= position_q[2];
                position_q[2] <= position_q[3];
                position_q[3] <= carried_q[21:1] & {21{~turn_clear}};
            end

            assign ring_front_i[slot] = position_i[0];
            assign ring_front_q[slot] = position_q[0];
        end
    endgenerate

    // Band and matched filter: item generator

    reg  [1:0] group;
    reg  [2:0] load_lane;
    reg  [5:0] word;
    reg  [3:0] code_a;
    reg  [1:0] lag;
    reg        field;
    reg  [3:0] row;
    reg  [7:0] position;

    wire [4:0] group_base = LANE_COUNT * {3'd0, group};
    wire [4:0] group_left = k_count - group_base;
    wire       load_lane_last = ({2'd0, load_lane} == group_left - 5'd1) | ({2'd0, load_lane} == LANE_COUNT - 5'd1);
    wire [4:0] load_code = group_base + {2'd0, load_lane};
    wire [5:0] dot_last = (band & (state == STREAM)) ? (6'd46 - {lag, 4'd0}) : 6'd46;
    wire       word_last = word == dot_last;
    wire       a_last = {1'b0, code_a} == k_count - 5'd1;
    wire       group_last = group_base + LANE_COUNT >= k_count;
    wire [3:0] next_a = code_a + 4'd1;
    wire [1:0] first_lag = ({1'b0, next_a} >= group_base) ? 2'd0 : 2'd1;
    wire       stream_end = word_last & (band ? (lag == 2'd2) & a_last : field & (row == 4'd10));

    // window rules of one chip request
    wire       window_inside = {1'b0, position} < 9'd175 + {3'd0, w_count};
    wire       field_inside = ~pair | (field ? position < 8'd192 : position < 8'd176);
    wire [9:0] chip_offset = field ? (pair ? 10'd672 : 10'd496) : (pair ? 10'd176 : 10'd0);
    wire       overlap_start = position < {2'd0, w_count - 6'd1};
    wire       overlap_end = position >= 8'd176;
    wire [4:0] end_offset = position[4:0] - 5'd16;
    reg        chip_sub;
    reg  [7:0] chip_tail;

    always @(*) begin
        chip_sub = 1'b0;
        chip_tail = 8'd0;
        if (pair) begin
            chip_sub = overlap_start;
            chip_tail = {1'b0, field ? 2'b11 : 2'b10, position[4:0]};
        end else if (overlap_end) begin
            chip_sub = pass;
            chip_tail = {1'b0, field ? 2'b11 : 2'b10, end_offset};
        end else if (field) begin
            chip_sub = overlap_start;
            chip_tail = {3'b001, position[4:0]};
        end else begin
            chip_sub = tail_valid & (position < 8'd16);
            chip_tail = {3'b000, ~bank, position[3:0]};
        end
    end

    // item pipeline, stage 0
    reg                 item_valid [0:4];
    reg                 item_write [0:4];
    reg                 item_source [0:4];
    // Address and lane are vectors with stage 0 in the low bits. As arrays, synthesis
    // packs all stages into one word and the stage names are lost.
    reg  [29:0]         item_addr;
    reg  [14:0]         item_lane;
    reg                 item_first [0:4];
    reg                 item_last [0:4];
    reg  [10:0]         item_tag [0:4];
    reg                 item_read;
    // Below bit 4 the read address is the item address, so only the top is held.
    reg  [8:4]          item_read_addr;

    wire                issue = (state == LOAD) | (state == STREAM);
    wire                issue_write = state == LOAD;
    wire [3:0]          read_code = issue_write ? load_code[3:0] : code_a;
    wire [8:0]          read_addr = {read_code[2:0], 5'd0} + {1'b0, read_code[2:0], 4'd0} + {3'd0, word};
    wire [8:0]          vector_base = (field ? 9'd176 : 9'd0) + {1'b0, row, 4'd0} + {4'd0, group_base};
    wire [10:0]         issue_tag = band ? {group, 3'd0, lag, code_a} : {group, vector_base};
    wire [5:0]          issue_addr = (band & ~issue_write) ? word + {lag, 4'd0} : word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cr_valid <= 1'b0;
            cr_bank <= 1'b0;
            cr_chip <= 10'd0;
            cr_zero <= 1'b0;
            cr_sub <= 1'b0;
            cr_tail_addr <= 8'd0;
        end else begin
            cr_valid <= issue & ~issue_write & ~band;
            cr_bank <= issue & ~issue_write & ~band & bank;
            cr_chip <= (issue & ~issue_write & ~band) ? chip_offset + {2'd0, position} : 10'd0;
            cr_zero <= issue & ~issue_write & ~band & ~(window_inside & field_inside);
            cr_sub <= issue & ~issue_write & ~band & chip_sub;
            cr_tail_addr <= (issue & ~issue_write & ~band & chip_sub) ? chip_tail : 8'd0;
        end
    end

    // stages 1 to 4 and the code-channel read of stage 1
    reg        read_en0;
    reg        read_en1;
    reg  [8:0] read_word;
    integer    stage;
    integer    step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (step = 0; step < 5; step = step + 1) begin
                item_valid[step] <= 1'b0;
            end
            read_en0 <= 1'b0;
            read_en1 <= 1'b0;
        end else begin
            item_valid[0] <= issue;
            for (step = 1; step < 5; step = step + 1) begin
                item_valid[step] <= item_valid[step - 1];
            end
            read_en0 <= item_valid[0] & item_read & ~item_source[0];
            read_en1 <= item_valid[0] & item_read & item_source[0];
        end
    end

    always @(posedge clk) begin
        item_write[0] <= issue_write;
        item_source[0] <= read_code[3];
        item_addr <= {item_addr[23:0], issue_addr};
        item_lane <= {item_lane[11:0], load_lane};
        item_first[0] <= word == 6'd0;
        item_last[0] <= word_last & ~issue_write;
        item_tag[0] <= issue_tag;
        item_read <= issue_write | band;
        item_read_addr <= read_addr[8:4];
        for (stage = 1; stage < 5; stage = stage + 1) begin
            item_write[stage] <= item_write[stage - 1];
            item_source[stage] <= item_source[stage - 1];
            item_first[stage] <= item_first[stage - 1];
            item_last[stage] <= item_last[stage - 1];
            item_tag[stage] <= item_tag[stage - 1];
        end
        read_word <= {item_read_addr, item_addr[3:0]} & {9{item_valid[0] & item_read}};
    end

    // stage 5: lane command and file write
    wire [31:0]      code_word = item_source[4] ? ccr1_rdata : ccr0_rdata;
    wire             op_next = item_valid[4] & ~item_write[4];
    wire             file_next = item_valid[4] & item_write[4];
    wire [4:0]       op_base = LANE_COUNT * {3'd0, item_tag[4][10:9]};
    reg  [LANES-1:0] op_mask;
    reg  [LANES-1:0] file_mask;
    integer          lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            op_mask[lane] = op_base + lane[4:0] < k_count;
            file_mask[lane] = item_lane[14:12] == lane[2:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lc_valid <= 1'b0;
            lc_mask <= {LANES{1'b0}};
            lc_addr0 <= 6'd0;
            lc_conj_a <= 1'b0;
            lc_conj_f <= 1'b0;
            lc_first <= 1'b0;
            lc_last <= 1'b0;
            lc_shift <= 6'd0;
            lc_tag <= 16'd0;
            fw0_mask <= {LANES{1'b0}};
            fw0_addr <= 6'd0;
        end else begin
            lc_valid <= op_next;
            lc_mask <= op_next ? op_mask : {LANES{1'b0}};
            lc_addr0 <= op_next ? item_addr[29:24] : 6'd0;
            lc_conj_a <= op_next & band;
            lc_conj_f <= op_next & ~band;
            lc_first <= op_next & item_first[4];
            lc_last <= op_next & item_last[4];
            lc_shift <= op_next ? {1'b0, band ? cfg_sr : cfg_sy} : 6'd0;
            lc_tag <= op_next ? {5'd0, item_tag[4]} : 16'd0;
            fw0_mask <= file_next ? file_mask : {LANES{1'b0}};
            fw0_addr <= file_next ? item_addr[29:24] : 6'd0;
        end
    end

    assign lc_post = {1'b0, lc_valid};

    // The wide lane buses load zero once after their last item, so that the
    // shared OR sees zero whenever this unit is quiet.
    wire bus_clk;
    wire file_clk;

    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (op_next | lc_valid),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    clock_gate u_file_gate (
        .clk         (clk),
        .enable      (file_next | (fw0_mask != {LANES{1'b0}})),
        .test_enable (scan_en),
        .gated_clk   (file_clk)
    );

    // A core reset closes these gates before the bus loads its closing zero, so
    // the reset clears the bus as well.
    always @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            lc_bus0 <= 32'd0;
        end else begin
            lc_bus0 <= op_next ? (cr_data_valid ? cr_data : code_word) : 32'd0;
        end
    end

    always @(posedge file_clk or negedge rst_n) begin
        if (!rst_n) begin
            fw0_data <= 32'd0;
        end else begin
            fw0_data <= file_next ? code_word : 32'd0;
        end
    end

    // Command sequencing

    wire tail_done = (state == TAIL_OUT) & tail_last;
    wire no_tail = w_count == 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            band <= 1'b0;
            discard <= 1'b0;
            done <= 1'b0;
            est_ready <= 1'b0;
            tap <= 6'd0;
            code <= 4'd0;
            tail_index <= 5'd0;
            drain_count <= 6'd0;
            group <= 2'd0;
            load_lane <= 3'd0;
            word <= 6'd0;
            code_a <= 4'd0;
            lag <= 2'd0;
            field <= 1'b0;
            row <= 4'd0;
            position <= 8'd0;
        end else begin
            done <= 1'b0;
            est_ready <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        band <= command == COMMAND_BAND;
                        discard <= ~cfg_enable;
                        tap <= 6'd0;
                        code <= 4'd0;
                        tail_index <= 5'd0;
                        group <= 2'd0;
                        load_lane <= 3'd0;
                        word <= 6'd0;
                        code_a <= 4'd0;
                        lag <= 2'd0;
                        field <= 1'b0;
                        row <= 4'd0;
                        position <= 8'd0;
                        if (command == COMMAND_ESTIMATES) begin
                            state <= TAPS;
                        end else begin
                            state <= LOAD;
                        end
                    end
                end

                TAPS: begin
                    tap <= tap_next;
                    if (tap_step & tap_wrap) begin
                        code <= code + 4'd1;
                    end
                    if (taps_end) begin
                        state <= SETTLE;
                    end else begin
                        est_ready <= (tap_next < w_count) & (discard | (turns_next <= 3'd1));
                    end
                end

                SETTLE: begin
                    if (discard | no_tail) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end else if (turns == 3'd0) begin
                        state <= TAIL_OUT;
                    end
                end

                TAIL_OUT: begin
                    tail_index <= tail_index + 5'd1;
                    if (tail_done) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end

                LOAD: begin
                    word <= word_last ? 6'd0 : word + 6'd1;
                    if (word_last) begin
                        load_lane <= load_lane + 3'd1;
                        if (load_lane_last) begin
                            state <= STREAM;
                            load_lane <= 3'd0;
                        end
                    end
                end

                STREAM: begin
                    word <= word_last ? 6'd0 : word + 6'd1;
                    position <= position + 8'd1;
                    if (word_last) begin
                        if (band) begin
                            lag <= lag + 2'd1;
                            if (lag == 2'd2) begin
                                code_a <= next_a;
                                lag <= first_lag;
                            end
                        end else begin
                            row <= row + 4'd1;
                            position <= {row + 4'd1, 4'd0};
                            if (row == 4'd10) begin
                                row <= 4'd0;
                                position <= 8'd0;
                                field <= 1'b1;
                            end
                        end
                    end
                    if (stream_end) begin
                        if (group_last) begin
                            state <= DRAIN;
                            drain_count <= DRAIN_CYCLES;
                        end else begin
                            state <= LOAD;
                            group <= group + 2'd1;
                            code_a <= 4'd0;
                            lag <= 2'd1;
                            field <= 1'b0;
                            row <= 4'd0;
                            position <= 8'd0;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count - 6'd1;
                    if (drain_count == 6'd1) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Result capture

    wire [31:0] result [0:LANES-1];
    genvar      index;

    generate
        for (index = 0; index < LANES; index = index + 1) begin : g_result
            wire arrive0 = res0_valid & (res0_lane == index);
            wire arrive1 = res1_valid & (res1_lane == index);
            wire result_clk;
            reg  [31:0] stored;

            clock_gate u_result_gate (
                .clk         (clk),
                .enable      (arrive0 | arrive1),
                .test_enable (scan_en),
                .gated_clk   (result_clk)
            );

            always @(posedge result_clk) begin
                stored <= arrive0 ? res0_data : res1_data;
            end

            assign result[index] = stored;
        end
    endgenerate

    // Result writer
    // It starts the cycle after the first result of a dot product arrives and
    // takes the lanes in order, one copy a cycle, which never overtakes the
    // results still arriving.

    reg        writer_busy;
    reg [10:0] writer_tag;
    reg [2:0]  writer_lane;
    reg [1:0]  writer_copy;
    reg [6:0]  writer_row;
    wire [10:0] arriving_tag = res0_valid ? res0_tag[10:0] : res1_tag[10:0];

    wire [1:0] writer_lag = writer_tag[5:4];
    wire [3:0] writer_a = writer_tag[3:0];
    wire [4:0] writer_code = LANE_COUNT * {3'd0, writer_tag[10:9]} + {2'd0, writer_lane};
    wire [1:0] copy_last = band ? (writer_lag == 2'd0 ? 2'd2 : (writer_lag == 2'd1 ? 2'd1 : 2'd0)) : 2'd0;
    wire       lane_last = {2'd0, writer_lane} == LANE_COUNT - 5'd1;
    wire       writer_keep = (writer_code < k_count) & ~(band & (writer_lag == 2'd0) & (writer_code > {1'b0, writer_a}));
    wire       diagonal = band & (writer_lag == 2'd0) & (writer_code == {1'b0, writer_a});
    wire [31:0] writer_value = result[writer_lane];
    wire [17:0] noisy = {{2{writer_value[31]}}, writer_value[31:16]} + {2'd0, cfg_noise};
    wire [15:0] diagonal_i = (~noisy[17] & (noisy[16:15] != 2'b00)) ? 16'h7fff : noisy[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_busy <= 1'b0;
            writer_tag <= 11'd0;
            writer_lane <= 3'd0;
            writer_copy <= 2'd0;
            writer_row <= 7'd0;
        end else if (!writer_busy) begin
            if ((res0_valid | res1_valid) & (state >= LOAD)) begin
                writer_busy <= 1'b1;
                writer_tag <= arriving_tag;
                writer_row <= triangle(arriving_tag[3:0]);
                writer_lane <= 3'd0;
                writer_copy <= 2'd0;
            end
        end else begin
            writer_copy <= writer_copy + 2'd1;
            if (writer_copy == copy_last) begin
                writer_copy <= 2'd0;
                writer_lane <= writer_lane + 3'd1;
                if (lane_last) begin
                    writer_busy <= 1'b0;
                end
            end
        end
    end

    // Shared write request

    reg         write_valid;
    (* fsm_encoding = "none" *) reg  [2:0]  write_target;
    reg  [8:0]  write_addr;
    reg  [31:0] write_data;
    reg         next_valid;
    reg  [2:0]  next_target;
    reg  [8:0]  next_addr;
    reg  [31:0] next_data;
    wire        write_clk;

    always @(*) begin
        next_valid = 1'b0;
        next_target = TARGET_VEC;
        next_addr = 9'd0;
        next_data = 32'd0;
        if (response_out) begin
            next_valid = 1'b1;
            next_target = response_bank ? TARGET_CCR1 : TARGET_CCR0;
            next_addr = response_addr;
            next_data = {sat16_of17(response_i[response_addr[3:2]]), sat16_of17(response_q[response_addr[3:2]])};
        end else if (state == TAIL_OUT) begin
            next_valid = 1'b1;
            next_target = TARGET_TAIL;
            next_addr = {4'd1, tail_index};
            next_data = {sat16_of21(ring_front_i[tail_index[4:2]]), sat16_of21(ring_front_q[tail_index[4:2]])};
        end else if (writer_busy) begin
            next_valid = writer_keep;
            next_data = writer_value;
            if (!band) begin
                next_addr = writer_tag[8:0] + {6'd0, writer_lane};
            end else if (writer_lag == 2'd0) begin
                next_target = TARGET_CHOL0;
                next_addr = {writer_copy, 7'd0} + {4'd0, writer_copy, 3'd0}
                    + {2'd0, writer_row} + {4'd0, writer_code};
                if (diagonal) begin
                    next_data = {diagonal_i, writer_value[15:0]};
                end
            end else if (writer_lag == 2'd1) begin
                next_target = TARGET_CHOL1;
                next_addr = {writer_copy[0], writer_a, 4'd0} + {4'd0, writer_code};
            end else begin
                next_target = TARGET_CHOL2;
                next_addr = {1'b0, writer_a, 4'd0} + {4'd0, writer_code};
            end
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (next_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_target <= next_target;
        write_addr <= next_addr;
        write_data <= next_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= next_valid;
        end
    end

    // Bank requests

    wire write_ccr0 = write_valid & (write_target == TARGET_CCR0);
    wire write_ccr1 = write_valid & (write_target == TARGET_CCR1);
    wire write_chol0 = write_valid & (write_target == TARGET_CHOL0);
    wire write_chol1 = write_valid & (write_target == TARGET_CHOL1);
    wire write_chol2 = write_valid & (write_target == TARGET_CHOL2);
    wire write_vec = write_valid & (write_target == TARGET_VEC);
    wire write_tail = write_valid & (write_target == TARGET_TAIL);

    assign ccr0_en = read_en0 | write_ccr0;
    assign ccr0_we = write_ccr0;
    assign ccr0_addr = (read_word & {9{read_en0}}) | (write_addr & {9{write_ccr0}});
    assign ccr0_wdata = write_data & {32{write_ccr0}};

    assign ccr1_en = read_en1 | write_ccr1;
    assign ccr1_we = write_ccr1;
    assign ccr1_addr = (read_word & {9{read_en1}}) | (write_addr & {9{write_ccr1}});
    assign ccr1_wdata = write_data & {32{write_ccr1}};

    assign chol0_en = write_chol0;
    assign chol0_we = write_chol0;
    assign chol0_addr = write_addr & {9{write_chol0}};
    assign chol0_wdata = write_data & {32{write_chol0}};

    assign chol1_en = write_chol1;
    assign chol1_we = write_chol1;
    assign chol1_addr = write_addr & {9{write_chol1}};
    assign chol1_wdata = write_data & {32{write_chol1}};

    assign chol2_en = write_chol2;
    assign chol2_we = write_chol2;
    assign chol2_addr = write_addr & {9{write_chol2}};
    assign chol2_wdata = write_data & {32{write_chol2}};

    assign vec_en = write_vec;
    assign vec_we = write_vec;
    assign vec_addr = write_addr & {9{write_vec}};
    assign vec_wdata = write_data & {32{write_vec}};

    assign tail_en = write_tail;
    assign tail_we = write_tail;
    assign tail_addr = write_addr[7:0] & {8{write_tail}};
    assign tail_wdata = write_data & {32{write_tail}};

endmodule
