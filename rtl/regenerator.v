// Tail and head regeneration into the tail bank
//
// Each lane holds b_k of one code in its operand file and two symbols d[r][k] of
// one field in its local registers, and makes g_k[t] with two MACs a chip. The
// lane results of a chip are added in code order by a chain of saturating adders,
// one lane per stage, and the chain continues from the tail-bank word left by the
// previous code group. Chips are issued on a fixed grid of SPACING cycles, which
// keeps the chain's tail-bank reads and writes in different cycles.

module regenerator #(
    parameter LANES = 4
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input                  start,
    input                  pair,
    input                  pass,
    input                  bank,
    output reg             done,

    input      [4:0]       cfg_k,
    input      [5:0]       cfg_w,
    input                  cfg_two_pass,
    input      [4:0]       cfg_rg,

    output reg             ccr0_en,
    output reg [8:0]       ccr0_addr,
    input      [31:0]      ccr0_rdata,

    output reg             ccr1_en,
    output reg [8:0]       ccr1_addr,
    input      [31:0]      ccr1_rdata,

    output reg             vec_en,
    output reg [8:0]       vec_addr,
    input      [31:0]      vec_rdata,

    output                 tail_en,
    output                 tail_we,
    output     [7:0]       tail_addr,
    output     [31:0]      tail_wdata,
    input      [31:0]      tail_rdata,

    output wire            lc_valid,
    output reg [LANES-1:0] lc_mask,
    output reg [5:0]       lc_addr0,
    output wire            lc_local,
    output wire            lc_sel,
    output reg             lc_first,
    output reg             lc_last,
    output wire [1:0]      lc_post,
    output reg [5:0]       lc_shift,
    output reg [15:0]      lc_tag,

    output reg [LANES-1:0] fw0_mask,
    output reg [5:0]       fw0_addr,
    output reg [31:0]      fw0_data,

    output reg [LANES-1:0] lw_mask,
    output reg             lw_sel,
    output reg [31:0]      lw_data,

    input                  res0_valid,
    input      [2:0]       res0_lane,
    input      [31:0]      res0_data,
    input      [15:0]      res0_tag,
    input      [31:0]      res1_data
);

    localparam [4:0] LANE_COUNT = LANES;
    localparam       HALF = (LANES + 1) / 2;
    localparam       SPACING_MIN = (HALF < 2) ? 2 : HALF;

    // A chip's tail read falls 6 cycles after its lc_last and its write LANES + 9
    // cycles after, so the grid must not divide LANES + 3.
    localparam       SPACING = ((LANES + 3) % SPACING_MIN == 0) ? SPACING_MIN + 1 : SPACING_MIN;
    localparam [2:0] SPACING_WIDE = SPACING;
    localparam [1:0] SPACING_LAST = SPACING_WIDE[1:0] - 2'd1;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOAD = 3'd1;
    localparam [2:0] LOCAL = 3'd2;
    localparam [2:0] CHIPS = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    localparam [4:0] DRAIN_CYCLES = 5'd15 + LANE_COUNT;

    function automatic [15:0] sat_add16;
        input [15:0] a;
        input [15:0] b;
        reg   [16:0] sum;
        begin
            sum = {a[15], a} + {b[15], b};
            if (sum[16] != sum[15]) begin
                sat_add16 = sum[16] ? 16'h8000 : 16'h7fff;
            end else begin
                sat_add16 = sum[15:0];
            end
        end
    endfunction

    // Command decode
    // Pair 0 makes the tails of both block-0 fields into M1 and M2. Pair 1 makes
    // the heads of both block-1 fields at the end of a first pass of two, and
    // otherwise the field-2 spill into T, chips 16 to 31 of which those past
    // W - 2 come out zero.

    reg        head;
    reg        spill;
    reg        slot_bank;
    (* fsm_encoding = "none" *) reg  [2:0] state;
    reg  [1:0] phase;
    reg  [4:0] drain_count;

    wire       last_pass = pass | ~cfg_two_pass;
    wire [4:0] chip_first = spill ? 5'd16 : 5'd0;
    wire [4:0] chip_last = spill ? 5'd31 : cfg_w[4:0] - 5'd2;
    wire [5:0] load_first = spill ? 6'd32 : (head ? 6'd0 : 6'd16);
    wire       nothing = ~(pair & last_pass) & (cfg_w == 6'd1);

    // Item generator

    reg  [1:0] group;
    reg  [2:0] lane;
    reg  [5:0] word;
    reg        job;
    reg        second;
    reg  [4:0] chip;

    wire [4:0] group_base = LANE_COUNT * {3'd0, group};
    wire [4:0] group_left = cfg_k - group_base;
    wire       lane_last = ({2'd0, lane} == group_left - 5'd1) | ({2'd0, lane} == LANE_COUNT - 5'd1);
    wire [2:0] count_less = (group_left > LANE_COUNT) ? LANE_COUNT[2:0] - 3'd1 : group_left[2:0] - 3'd1;
    wire       group_last = group_base + LANE_COUNT >= cfg_k;
    wire [4:0] code = group_base + {2'd0, lane};
    wire       job_field = spill | job;
    wire [3:0] local_row = head ? {3'd0, second} : (second ? 4'd9 : 4'd10);
    wire [8:0] local_addr = (job_field ? 9'd176 : 9'd0) + {1'b0, local_row, 4'd0} + {4'd0, code};
    wire [8:0] load_addr = {code[2:0], 5'd0} + {1'b0, code[2:0], 4'd0} + {3'd0, word};

    // file words of the two products
    wire [5:0] chip_wide = {1'b0, chip};
    wire [5:0] offset_first = head ? chip_wide : chip_wide + 6'd16;
    wire [5:0] offset_second = head ? (chip[4] ? {2'd0, chip[3:0]} : 6'd47)
                                    : (chip[4] ? 6'd47 : chip_wide + 6'd32);
    wire [7:0] destination = spill ? {3'd0, slot_bank, chip[3:0]} : {1'b0, 1'b1, job, chip};

    wire       issue_load = state == LOAD;
    wire       issue_local = state == LOCAL;
    wire       issue_chip = (state == CHIPS) & (second | (phase == 2'd0));
    wire       chips_end = issue_chip & second & (chip == chip_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            head <= 1'b0;
            spill <= 1'b0;
            slot_bank <= 1'b0;
            phase <= 2'd0;
            done <= 1'b0;
            drain_count <= 5'd0;
            group <= 2'd0;
            lane <= 3'd0;
            word <= 6'd0;
            job <= 1'b0;
            second <= 1'b0;
            chip <= 5'd0;
        end else begin
            done <= 1'b0;
            phase <= (phase == SPACING_LAST) ? 2'd0 : phase + 2'd1;
            case (state)
                IDLE: begin
                    if (start) begin
                        head <= pair & ~last_pass;
                        spill <= pair & last_pass;
                        slot_bank <= bank;
                        group <= 2'd0;
                        lane <= 3'd0;
                        word <= (pair & last_pass) ? 6'd32 : ((pair & ~last_pass) ? 6'd0 : 6'd16);
                        job <= 1'b0;
                        second <= 1'b0;
                        if (nothing) begin
                            state <= DRAIN;
                            drain_count <= 5'd1;
                        end else begin
                            state <= LOAD;
                        end
                    end
                end

                LOAD: begin
                    word <= word + 6'd1;
                    if (word == 6'd47) begin
                        word <= load_first;
                        lane <= lane + 3'd1;
                        if (lane_last) begin
                            state <= LOCAL;
                            lane <= 3'd0;
                        end
                    end
                end

                LOCAL: begin
                    second <= ~second;
                    if (second) begin
                        lane <= lane + 3'd1;
                        if (lane_last) begin
                            state <= CHIPS;
                            lane <= 3'd0;
                            chip <= chip_first;
                        end
                    end
                end

                CHIPS: begin
                    if (issue_chip) begin
                        second <= ~second;
                        if (second) begin
                            chip <= chip + 5'd1;
                        end
                    end
                    if (chips_end) begin
                        if (!job_field) begin
                            state <= LOCAL;
                            job <= 1'b1;
                        end else if (!group_last) begin
                            state <= LOAD;
                            group <= group + 2'd1;
                            job <= 1'b0;
                        end else begin
                            state <= DRAIN;
                            drain_count <= DRAIN_CYCLES;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count - 5'd1;
                    if (drain_count == 5'd1) begin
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

    // Memory reads of stage 0

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ccr0_en <= 1'b0;
            ccr0_addr <= 9'd0;
            ccr1_en <= 1'b0;
            ccr1_addr <= 9'd0;
            vec_en <= 1'b0;
            vec_addr <= 9'd0;
        end else begin
            ccr0_en <= issue_load & ~code[3];
            ccr0_addr <= (issue_load & ~code[3]) ? load_addr : 9'd0;
            ccr1_en <= issue_load & code[3];
            ccr1_addr <= (issue_load & code[3]) ? load_addr : 9'd0;
            vec_en <= issue_local;
            vec_addr <= issue_local ? local_addr : 9'd0;
        end
    end

    // Item pipeline, stages 0 to 3

    reg        item_valid [0:3];
    reg  [1:0] item_kind [0:3];
    reg        item_source [0:3];
    reg  [2:0] item_lane [0:3];
    reg  [5:0] item_addr [0:3];
    reg        item_second [0:3];
    reg  [2:0] item_count [0:3];
    reg        item_base [0:3];
    reg  [7:0] item_destination [0:3];
    integer    stage;
    integer    step;

    localparam [1:0] KIND_FILE = 2'd0;
    localparam [1:0] KIND_LOCAL = 2'd1;
    localparam [1:0] KIND_CHIP = 2'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (step = 0; step < 4; step = step + 1) begin
                item_valid[step] <= 1'b0;
            end
        end else begin
            item_valid[0] <= issue_load | issue_local | issue_chip;
            for (step = 1; step < 4; step = step + 1) begin
                item_valid[step] <= item_valid[step - 1];
            end
        end
    end

    always @(posedge clk) begin
        item_kind[0] <= issue_load ? KIND_FILE : (issue_local ? KIND_LOCAL : KIND_CHIP);
        item_source[0] <= code[3];
        item_lane[0] <= lane;
        item_addr[0] <= issue_load ? word : (second ? offset_second : offset_first);
        item_second[0] <= second;
        item_count[0] <= count_less;
        item_base[0] <= group == 2'd0;
        item_destination[0] <= destination;
        for (stage = 1; stage < 4; stage = stage + 1) begin
            item_kind[stage] <= item_kind[stage - 1];
            item_source[stage] <= item_source[stage - 1];
            item_lane[stage] <= item_lane[stage - 1];
            item_addr[stage] <= item_addr[stage - 1];
            item_second[stage] <= item_second[stage - 1];
            item_count[stage] <= item_count[stage - 1];
            item_base[stage] <= item_base[stage - 1];
            item_destination[stage] <= item_destination[stage - 1];
        end
    end

    // Stage 4: lane command, file and local writes

    wire             chip_next = item_valid[3] & (item_kind[3] == KIND_CHIP);
    wire             file_next = item_valid[3] & (item_kind[3] == KIND_FILE);
    wire             local_next = item_valid[3] & (item_kind[3] == KIND_LOCAL);
    reg  [LANES-1:0] chip_mask;
    reg  [LANES-1:0] lane_select;
    integer          index;
    integer          port_index;
    integer          link;
    integer          flag;

    always @(*) begin
        for (index = 0; index < LANES; index = index + 1) begin
            chip_mask[index] = index[2:0] <= item_count[3];
            lane_select[index] = item_lane[3] == index[2:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lc_mask <= {LANES{1'b0}};
            lc_addr0 <= 6'd0;
            lc_first <= 1'b0;
            lc_last <= 1'b0;
            lc_shift <= 6'd0;
            lc_tag <= 16'd0;
            fw0_mask <= {LANES{1'b0}};
            fw0_addr <= 6'd0;
            lw_mask <= {LANES{1'b0}};
            lw_sel <= 1'b0;
        end else begin
            lc_mask <= chip_next ? chip_mask : {LANES{1'b0}};
            lc_addr0 <= chip_next ? item_addr[3] : 6'd0;
            lc_first <= chip_next & ~item_second[3];
            lc_last <= chip_next & item_second[3];
            lc_shift <= (chip_next & item_second[3]) ? {1'b0, cfg_rg} : 6'd0;
            lc_tag <= (chip_next & item_second[3]) ? {4'd0, item_base[3], item_count[3], item_destination[3]} : 16'd0;
            fw0_mask <= file_next ? lane_select : {LANES{1'b0}};
            fw0_addr <= file_next ? item_addr[3] : 6'd0;
            lw_mask <= local_next ? lane_select : {LANES{1'b0}};
            lw_sel <= local_next & item_second[3];
        end
    end

    // Lane 0 takes every chip, so its mask bit is the valid.
    assign lc_valid = lc_mask[0];
    assign lc_local = lc_mask[0];
    assign lc_sel = lc_last;
    assign lc_post = {1'b0, lc_last};

    // The wide write buses load zero once after their last item, so that the
    // shared OR sees zero whenever this unit is quiet. A core reset clears them
    // too, since it closes their gates before that zero is loaded.
    wire file_clk;
    wire local_clk;

    clock_gate u_file_gate (
        .clk         (clk),
        .enable      (file_next | (fw0_mask != {LANES{1'b0}})),
        .test_enable (scan_en),
        .gated_clk   (file_clk)
    );

    clock_gate u_local_gate (
        .clk         (clk),
        .enable      (local_next | (lw_mask != {LANES{1'b0}})),
        .test_enable (scan_en),
        .gated_clk   (local_clk)
    );

    always @(posedge file_clk or negedge rst_n) begin
        if (!rst_n) begin
            fw0_data <= 32'd0;
        end else begin
            fw0_data <= file_next ? (item_source[3] ? ccr1_rdata : ccr0_rdata) : 32'd0;
        end
    end

    always @(posedge local_clk or negedge rst_n) begin
        if (!rst_n) begin
            lw_data <= 32'd0;
        end else begin
            lw_data <= local_next ? vec_rdata : 32'd0;
        end
    end

    // Partial-sum reads, six cycles after lc_last

    reg  [5:0] fetch_valid;
    reg  [7:0] fetch_addr [0:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 6'd0;
        end else begin
            fetch_valid <= {fetch_valid[4:0], lc_last & ~lc_tag[11]};
        end
    end

    always @(posedge clk) begin
        fetch_addr[0] <= lc_tag[7:0];
        fetch_addr[1] <= fetch_addr[0];
        fetch_addr[2] <= fetch_addr[1];
        fetch_addr[3] <= fetch_addr[2];
        fetch_addr[4] <= fetch_addr[3];
        fetch_addr[5] <= fetch_addr[4];
    end

    // Code-order sum
    // Stage l adds lane l, which arrives ceil(l/2) cycles before its stage on the
    // port of its parity, so both ports pass through short delay lines.

    wire        chain_clk;
    reg  [31:0] port0_delay [1:HALF];
    reg  [31:0] port1_delay [1:HALF];
    reg         chain_valid [0:LANES-1];
    reg  [2:0]  chain_count [0:LANES-1];
    reg  [7:0]  chain_addr [0:LANES-1];
    // The sums are one vector, link l in bits 32l+31:32l; as an array, synthesis
    // packs the links into wide words and their names are lost.
    reg  [32*LANES-1:0] chain_sum;
    reg  [31:0] lane_value [1:LANES-1];
    wire        chain_start = res0_valid & (res0_lane == 3'd0) & (state != IDLE);
    wire [31:0] carried = res0_tag[11] ? 32'd0 : tail_rdata;

    clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (state != IDLE),
        .test_enable (scan_en),
        .gated_clk   (chain_clk)
    );

    always @(*) begin
        for (port_index = 1; port_index < LANES; port_index = port_index + 1) begin
            lane_value[port_index] = port_index[0] ? port1_delay[(port_index + 1) / 2] : port0_delay[port_index / 2];
        end
    end

    always @(posedge chain_clk) begin
        port0_delay[1] <= res0_data;
        port1_delay[1] <= res1_data;
        for (link = 2; link <= HALF; link = link + 1) begin
            port0_delay[link] <= port0_delay[link - 1];
            port1_delay[link] <= port1_delay[link - 1];
        end

        chain_count[0] <= res0_tag[10:8];
        chain_addr[0] <= res0_tag[7:0];
        chain_sum[31:0] <= {sat_add16(carried[31:16], res0_data[31:16]), sat_add16(carried[15:0], res0_data[15:0])};
        for (link = 1; link < LANES; link = link + 1) begin
            chain_count[link] <= chain_count[link - 1];
            chain_addr[link] <= chain_addr[link - 1];
            if (link[2:0] <= chain_count[link - 1]) begin
                chain_sum[32*link +: 32] <= {sat_add16(chain_sum[32*link-16 +: 16], lane_value[link][31:16]),
                                             sat_add16(chain_sum[32*link-32 +: 16], lane_value[link][15:0])};
            end else begin
                chain_sum[32*link +: 32] <= chain_sum[32*link-32 +: 32];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (flag = 0; flag < LANES; flag = flag + 1) begin
                chain_valid[flag] <= 1'b0;
            end
        end else begin
            chain_valid[0] <= chain_start;
            for (flag = 1; flag < LANES; flag = flag + 1) begin
                chain_valid[flag] <= chain_valid[flag - 1];
            end
        end
    end

    // Tail-bank requests

    wire store = chain_valid[LANES-1];

    assign tail_en = store | fetch_valid[5];
    assign tail_we = store;
    assign tail_addr = store ? chain_addr[LANES-1] : (fetch_valid[5] ? fetch_addr[5] : 8'd0);
    assign tail_wdata = chain_sum[32*LANES-1 -: 32] & {32{store}};

endmodule
