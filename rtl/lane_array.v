// LANES complex multiply-accumulate lanes with shared result scaling
//
// Each lane registers its own copy of the operation and write inputs, then accumulates
// on its own. The fields of an operation with lc_last follow it down a five-stage
// pipeline and meet the final accumulator five cycles after it was presented. Two
// scaling pipelines, one per result port, then take the lanes of the port in turn (lane
// 0 or 1 straight from the accumulator, higher lanes from a capture register) through
// pair sum, RS and SAT24, the solve multiply and the final shift.
module lane_array #(
    parameter LANES = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    input  wire              lc_valid,
    input  wire [LANES-1:0]  lc_mask,
    input  wire              lc_split,
    input  wire [31:0]       lc_bus0,
    input  wire [31:0]       lc_bus1,
    input  wire [5:0]        lc_addr0,
    input  wire [5:0]        lc_addr1,
    input  wire              lc_local,
    input  wire              lc_sel,
    input  wire              lc_conj_a,
    input  wire              lc_conj_f,
    input  wire              lc_load,
    input  wire              lc_shift14,
    input  wire              lc_first,
    input  wire              lc_neg,
    input  wire              lc_last,
    input  wire [1:0]        lc_post,
    input  wire [5:0]        lc_shift,
    input  wire [15:0]       lc_m,
    input  wire [4:0]        lc_e,
    input  wire              lc_pair,
    input  wire [15:0]       lc_tag,

    input  wire [LANES-1:0]  fw0_mask,
    input  wire [5:0]        fw0_addr,
    input  wire [31:0]       fw0_data,
    input  wire [LANES-1:0]  fw1_mask,
    input  wire [5:0]        fw1_addr,
    input  wire [31:0]       fw1_data,
    input  wire [LANES-1:0]  lw_mask,
    input  wire              lw_sel,
    input  wire [31:0]       lw_data,

    output wire              res0_valid,
    output wire [2:0]        res0_lane,
    output wire [31:0]       res0_data,
    output wire [39:0]       res0_raw_i,
    output wire [39:0]       res0_raw_q,
    output wire [15:0]       res0_tag,
    output wire              res1_valid,
    output wire [2:0]        res1_lane,
    output wire [31:0]       res1_data,
    output wire [39:0]       res1_raw_i,
    output wire [39:0]       res1_raw_q,
    output wire [15:0]       res1_tag
);

    localparam SLOTS = (LANES + 1) / 2;
    localparam [1:0] POST_RAW = 2'd0;
    localparam [1:0] POST_SOLVE = 2'd2;

    integer k;
    integer p;
    integer j;
    integer lane;
    genvar l;

    // lanes
    wire [39:0] acc_i [0:LANES-1];
    wire [39:0] acc_q [0:LANES-1];

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire upper = lc_split && l >= 2;
            wire op_take = lc_valid & lc_mask[l];
            wire file_take = fw0_mask[l] | fw1_mask[l];
            wire local_take = lw_mask[l];

            // input register
            // The lanes lie up to 3 mm apart, so the broadcast gets a cycle of its own
            // here and the operand register a cycle for the file read alone.
            reg         op_valid;
            reg  [31:0] op_bus;
            reg  [5:0]  op_addr;
            reg         op_local;
            reg         op_sel;
            reg         op_conj_a;
            reg         op_conj_f;
            reg         op_load;
            reg         op_shift14;
            reg         op_first;
            reg         op_neg;
            reg         file_we;
            reg  [5:0]  file_addr;
            reg  [31:0] file_data;
            reg         local_we;
            reg         local_sel;
            reg  [31:0] local_data;
            wire        op_clk;
            wire        file_clk;
            wire        local_clk;

            clock_gate u_op_gate (
                .clk         (clk),
                .enable      (op_take),
                .test_enable (scan_en),
                .gated_clk   (op_clk)
            );

            clock_gate u_file_gate (
                .clk         (clk),
                .enable      (file_take),
                .test_enable (scan_en),
                .gated_clk   (file_clk)
            );

            clock_gate u_local_gate (
                .clk         (clk),
                .enable      (local_take),
                .test_enable (scan_en),
                .gated_clk   (local_clk)
            );

            always @(posedge op_clk) begin
                op_bus <= upper ? lc_bus1 : lc_bus0;
                op_addr <= upper ? lc_addr1 : lc_addr0;
                op_local <= lc_local;
                op_sel <= lc_sel;
                op_conj_a <= lc_conj_a;
                op_conj_f <= lc_conj_f;
                op_load <= lc_load;
                op_shift14 <= lc_shift14;
                op_first <= lc_first;
                op_neg <= lc_neg;
            end

            // A lane takes one write per cycle, port 0 first, so the port is chosen
            // ahead of the register.
            always @(posedge file_clk) begin
                file_addr <= fw0_mask[l] ? fw0_addr : fw1_addr;
                file_data <= fw0_mask[l] ? fw0_data : fw1_data;
            end

            always @(posedge local_clk) begin
                local_sel <= lw_sel;
                local_data <= lw_data;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    op_valid <= 1'b0;
                    file_we <= 1'b0;
                    local_we <= 1'b0;
                end else begin
                    op_valid <= op_take;
                    file_we <= file_take;
                    local_we <= local_take;
                end
            end

            mac_lane u_lane (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .op_valid   (op_valid),
                .op_bus     (op_bus),
                .op_addr    (op_addr),
                .op_local   (op_local),
                .op_sel     (op_sel),
                .op_conj_a  (op_conj_a),
                .op_conj_f  (op_conj_f),
                .op_load    (op_load),
                .op_shift14 (op_shift14),
                .op_first   (op_first),
                .op_neg     (op_neg),
                .file_we    (file_we),
                .file_addr  (file_addr),
                .file_data  (file_data),
                .lw_we      (local_we),
                .lw_sel     (local_sel),
                .lw_data    (local_data),
                .acc_i      (acc_i[l]),
                .acc_q      (acc_q[l])
            );
        end
    endgenerate

    // fields of lc_last operations, aligned with the final accumulate
    localparam FIELDS = LANES + 41;

    reg  [5:1]        last_stage;
    wire [FIELDS-1:0] field_stage [0:5];
    wire [5:0]        lc_scale = lc_post == POST_SOLVE ? {1'b0, lc_e} : lc_post == POST_RAW ? 6'd0 : lc_shift;

    assign field_stage[0] = {lc_mask, lc_post, lc_scale, lc_m, lc_pair, lc_tag};

    generate
        for (l = 1; l <= 5; l = l + 1) begin : g_field
            reg  [FIELDS-1:0] value;
            wire              field_clk;

            clock_gate u_field_gate (
                .clk         (clk),
                .enable      (l == 1 ? lc_valid & lc_last : last_stage[l-1]),
                .test_enable (scan_en),
                .gated_clk   (field_clk)
            );

            always @(posedge field_clk) begin
                value <= field_stage[l-1];
            end

            assign field_stage[l] = value;
        end
    endgenerate

    wire [LANES-1:0] last_mask = field_stage[5][FIELDS-1:41];
    wire [1:0]       last_post = field_stage[5][40:39];
    wire [5:0]       last_scale = field_stage[5][38:33];
    wire [15:0]      last_m = field_stage[5][32:17];
    wire             last_pair = field_stage[5][16];
    wire [15:0]      last_tag = field_stage[5][15:0];

    // port slots, lane 2j or 2j + 1 in slot j
    reg  [SLOTS-1:0] slot;
    reg  [SLOTS-1:1] slot_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stage <= 5'd0;
            slot_delay <= {(SLOTS-1){1'b0}};
        end else begin
            last_stage <= {last_stage[4:1], lc_valid & lc_last};
            slot_delay <= slot[SLOTS-2:0];
        end
    end

    always @* begin
        slot = {slot_delay, last_stage[5]};
    end

    // capture of the lanes that leave after the first slot
    wire [39:0] held_i [0:LANES-1];
    wire [39:0] held_q [0:LANES-1];

    assign held_i[0] = acc_i[0];
    assign held_q[0] = acc_q[0];
    assign held_i[1] = acc_i[1];
    assign held_q[1] = acc_q[1];

    generate
        for (l = 2; l < LANES; l = l + 1) begin : g_capture
            reg  [39:0] capture_i;
            reg  [39:0] capture_q;
            wire        capture_clk;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (last_stage[5] & last_mask[l]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                capture_i <= acc_i[l];
                capture_q <= acc_q[l];
            end

            assign held_i[l] = capture_i;
            assign held_q[l] = capture_q;
        end
    endgenerate

    // slot select and pair sum
    reg  [39:0] pick_i [0:1];
    reg  [39:0] pick_q [0:1];
    reg  [1:0]  pick_valid;
    reg  [2:0]  pick_lane [0:1];

    always @* begin
        lane = 0;
        for (p = 0; p < 2; p = p + 1) begin
            pick_i[p] = 40'd0;
            pick_q[p] = 40'd0;
            pick_valid[p] = 1'b0;
            pick_lane[p] = 3'd0;
            for (j = 0; j < SLOTS; j = j + 1) begin
                if (2 * j + p < LANES && slot[j]) begin
                    pick_i[p] = pick_i[p] | held_i[2*j+p];
                    pick_q[p] = pick_q[p] | held_q[2*j+p];
                    pick_valid[p] = last_mask[2*j+p] & (j == 0 || !last_pair);
                    lane = 2 * j + p;
                    pick_lane[p] = lane[2:0];
                end
            end
        end
    end

    // stage 1, pair sum
    reg  [1:0]  valid1;
    // Lane numbers are vectors with port p in bits 3p+2:3p; as arrays, synthesis
    // packs both ports into one word and the port names are lost.
    reg  [5:0]  lane1;
    reg  [39:0] x_i1 [0:1];
    reg  [39:0] x_q1 [0:1];
    reg  [1:0]  post1;
    reg  [5:0]  scale1;
    reg  [15:0] m1;
    reg  [15:0] tag1;
    wire        stage1_clk;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (|pick_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        for (p = 0; p < 2; p = p + 1) begin
            lane1[3*p +: 3] <= pick_lane[p];
            x_i1[p] <= pick_i[p] + (last_pair ? acc_i[p+2] : 40'd0);
            x_q1[p] <= pick_q[p] + (last_pair ? acc_q[p+2] : 40'd0);
        end
        post1 <= last_post;
        scale1 <= last_scale;
        m1 <= last_m;
        tag1 <= last_tag;
    end

    // stage 2, RS(x, 8) and SAT24 for solve, round shift otherwise
    reg  [39:0] x_part;
    reg  [32:0] rounded8;
    reg  [23:0] clamped24;
    reg  [63:0] x_wide;
    reg  [39:0] shifted;
    reg         round_bit;
    reg  [39:0] work [0:3];
    reg  [3:0]  work_bit;
    reg  [16:0] m_bits;
    reg  [7:0]  m_one;
    reg  [7:0]  m_two;
    reg  [7:0]  m_neg;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            x_part = k >= 2 ? x_q1[k-2] : x_i1[k];
            rounded8 = {x_part[39], x_part[39:8]} + {32'd0, x_part[7]};
            if (rounded8[32:23] == {10{rounded8[23]}}) begin
                clamped24 = rounded8[23:0];
            end else begin
                clamped24 = {rounded8[32], {23{~rounded8[32]}}};
            end
            x_wide = {{24{x_part[39]}}, x_part};
            shifted = $signed(x_part) >>> scale1;
            round_bit = scale1 != 6'd0 && x_wide[scale1 - 6'd1];
            if (post1 == POST_SOLVE) begin
                work[k] = {{16{clamped24[23]}}, clamped24};
                work_bit[k] = 1'b0;
            end else begin
                work[k] = shifted;
                work_bit[k] = round_bit;
            end
        end
        m_bits = {m1, 1'b0};
        for (k = 0; k < 8; k = k + 1) begin
            m_one[k] = m_bits[2*k+1] ^ m_bits[2*k];
            m_two[k] = (m_bits[2*k+2] & ~m_bits[2*k+1] & ~m_bits[2*k]) | (~m_bits[2*k+2] & m_bits[2*k+1] & m_bits[2*k]);
            m_neg[k] = m_bits[2*k+2];
        end
    end

    reg  [1:0]  valid2;
    reg  [5:0]  lane2;
    reg  [39:0] work2 [0:3];
    reg  [3:0]  work_bit2;
    reg  [1:0]  post2;
    reg  [4:0]  e2;
    reg  [7:0]  m_one2;
    reg  [7:0]  m_two2;
    reg  [7:0]  m_neg2;
    reg  [15:0] tag2;
    wire        stage2_clk;

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (|valid1),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            work2[k] <= work[k];
        end
        work_bit2 <= work_bit;
        lane2 <= lane1;
        post2 <= post1;
        e2 <= scale1[4:0];
        m_one2 <= m_one;
        m_two2 <= m_two;
        m_neg2 <= m_neg;
        tag2 <= tag1;
    end

    // stage 3, v M + 2^(E-2) to carry-save form
    // Each Booth row is 26 bits with its sign bit inverted, and the offset takes back the
    // 2^25 that the inversion adds to each of the eight rows. M is taken as signed, which
    // covers every value RSQRT gives.
    localparam [39:0] ROW_OFFSET = 40'h5556000000;

    reg  [25:0] v_ext;
    reg  [25:0] row_bits;
    reg  [39:0] rows [0:9];
    reg  [39:0] level1 [0:6];
    reg  [39:0] level2 [0:4];
    reg  [39:0] level3 [0:3];
    reg  [39:0] level4 [0:2];
    reg  [39:0] level5 [0:1];
    reg  [39:0] pair_a [0:3];
    reg  [39:0] pair_b [0:3];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            v_ext = {{2{work2[k][23]}}, work2[k][23:0]};
            rows[8] = ROW_OFFSET;
            for (j = 0; j < 8; j = j + 1) begin
                row_bits = (m_one2[j] ? v_ext : 26'd0) | (m_two2[j] ? {v_ext[24:0], 1'b0} : 26'd0);
                row_bits = row_bits ^ {26{m_neg2[j]}};
                rows[j] = {14'd0, ~row_bits[25], row_bits[24:0]} << (2 * j);
                rows[8][2*j] = m_neg2[j];
            end
            rows[9] = e2 >= 5'd2 ? 40'd1 << (e2 - 5'd2) : 40'd0;

            // carry-save tree, 10 rows to 2
            for (j = 0; j < 3; j = j + 1) begin
                level1[2*j] = rows[3*j] ^ rows[3*j+1] ^ rows[3*j+2];
                level1[2*j+1] = ((rows[3*j] & rows[3*j+1]) | (rows[3*j] & rows[3*j+2]) | (rows[3*j+1] & rows[3*j+2])) << 1;
            end
            level1[6] = rows[9];
            for (j = 0; j < 2; j = j + 1) begin
                level2[2*j] = level1[3*j] ^ level1[3*j+1] ^ level1[3*j+2];
                level2[2*j+1] = ((level1[3*j] & level1[3*j+1]) | (level1[3*j] & level1[3*j+2]) | (level1[3*j+1] & level1[3*j+2])) << 1;
            end
            level2[4] = level1[6];
            level3[0] = level2[0] ^ level2[1] ^ level2[2];
            level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
            level3[2] = level2[3];
            level3[3] = level2[4];
            level4[0] = level3[0] ^ level3[1] ^ level3[2];
            level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
            level4[2] = level3[3];
            level5[0] = level4[0] ^ level4[1] ^ level4[2];
            level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;

            if (post2 == POST_SOLVE) begin
                pair_a[k] = level5[0];
                pair_b[k] = level5[1];
            end else begin
                pair_a[k] = work2[k];
                pair_b[k] = {39'd0, work_bit2[k]};
            end
        end
    end

    reg  [1:0]  valid3;
    reg  [5:0]  lane3;
    reg  [39:0] a3 [0:3];
    reg  [39:0] b3 [0:3];
    reg  [4:0]  shift3;
    reg  [15:0] tag3;
    wire        stage3_clk;

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (|valid2),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always @(posedge stage3_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            a3[k] <= pair_a[k];
            b3[k] <= pair_b[k];
        end
        lane3 <= lane2;
        shift3 <= post2 == POST_SOLVE && e2 != 5'd0 ? e2 - 5'd1 : 5'd0;
        tag3 <= tag2;
    end

    // stage 4, final add, shift by E - 1 and SAT16
    reg  [39:0] total [0:3];
    reg  [39:0] scaled;
    reg  [39:0] magnitude;
    reg  [39:0] limit_mask;
    reg  [15:0] saturated [0:3];

    always @* begin
        limit_mask = {40{1'b1}} << (shift3 + 6'd15);
        for (k = 0; k < 4; k = k + 1) begin
            total[k] = a3[k] + b3[k];
            scaled = $signed(total[k]) >>> shift3;
            magnitude = total[k] ^ {40{total[k][39]}};
            if (|(magnitude & limit_mask)) begin
                saturated[k] = {total[k][39], {15{~total[k][39]}}};
            end else begin
                saturated[k] = scaled[15:0];
            end
        end
    end

    reg  [1:0]  valid4;
    reg  [5:0]  lane4;
    reg  [31:0] data4 [0:1];
    reg  [39:0] raw_i4 [0:1];
    reg  [39:0] raw_q4 [0:1];
    reg  [15:0] tag4;
    wire        stage4_clk;

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (|valid3),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        for (p = 0; p < 2; p = p + 1) begin
            data4[p] <= {saturated[p], saturated[p+2]};
            raw_i4[p] <= total[p];
            raw_q4[p] <= total[p+2];
        end
        lane4 <= lane3;
        tag4 <= tag3;
    end

    // stage valids
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 2'd0;
            valid2 <= 2'd0;
            valid3 <= 2'd0;
            valid4 <= 2'd0;
        end else begin
            valid1 <= pick_valid;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    // result ports
    // The raw words carry the sum in raw mode. In round mode they carry RS(acc, shift)
    // before saturation and in solve mode the product before its shift.
    assign res0_valid = valid4[0];
    assign res0_lane = lane4[2:0];
    assign res0_data = data4[0];
    assign res0_raw_i = raw_i4[0];
    assign res0_raw_q = raw_q4[0];
    assign res0_tag = tag4;
    assign res1_valid = valid4[1];
    assign res1_lane = lane4[5:3];
    assign res1_data = data4[1];
    assign res1_raw_i = raw_i4[1];
    assign res1_raw_q = raw_q4[1];
    assign res1_tag = tag4;

endmodule
