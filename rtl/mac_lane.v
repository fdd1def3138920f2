// One complex multiply-accumulate lane with its operand file and local registers
//
// An operation passes the operand register, two multiply stages and the accumulator,
// so its accumulate lands four cycles after it is presented. The multiplier is radix-4
// Booth on the file word with the conjugations and lc_neg folded into the digit signs;
// the digits are formed after the operand register.
// A load is a multiply by 2^14 or 2^7 through the same datapath.
module mac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        op_valid,
    input  wire [31:0] op_bus,
    input  wire [5:0]  op_addr,
    input  wire        op_local,
    input  wire        op_sel,
    input  wire        op_conj_a,
    input  wire        op_conj_f,
    input  wire        op_load,
    input  wire        op_shift14,
    input  wire        op_first,
    input  wire        op_neg,

    input  wire        file_we,
    input  wire [5:0]  file_addr,
    input  wire [31:0] file_data,
    input  wire        lw_we,
    input  wire        lw_sel,
    input  wire [31:0] lw_data,

    output reg  [39:0] acc_i,
    output reg  [39:0] acc_q
);

    integer k;
    integer p;
    genvar w;

    // operand file
    // Each word has its own clock gate: the decoded enable then drives one gate instead
    // of 32 flop enables, which was the longest path at placement.
    wire [31:0] file_word [0:47];

    generate
        for (w = 0; w < 48; w = w + 1) begin : g_word
            reg  [31:0] value;
            wire        word_clk;

            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (file_we && file_addr == w),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                value <= file_data;
            end

            assign file_word[w] = value;
        end
    endgenerate

    // local registers
    wire [31:0] local_word [0:1];

    generate
        for (w = 0; w < 2; w = w + 1) begin : g_local
            reg  [31:0] value;
            wire        local_clk;

            clock_gate u_local_gate (
                .clk         (clk),
                .enable      (lw_we && lw_sel == w),
                .test_enable (scan_en),
                .gated_clk   (local_clk)
            );

            always @(posedge local_clk) begin
                value <= lw_data;
            end

            assign local_word[w] = value;
        end
    endgenerate

    // operand select
    wire [31:0] f_word = file_word[op_addr];
    wire [31:0] a_word = !op_local ? op_bus :
                         op_sel ? local_word[1] : local_word[0];
    wire [31:0] multiplicand = (op_load && !op_local) ? f_word : a_word;
    wire [15:0] load_scale = op_shift14 ? 16'h4000 : 16'h0080;
    wire [31:0] multiplier = op_load ? {load_scale, 16'h0000} : f_word;

    // product signs, 1 = subtract
    wire load_conj = op_local ? op_conj_a : op_conj_f;
    wire sign_ii = op_neg & ~op_load;
    wire sign_iq = ~(op_conj_a ^ op_conj_f) ^ op_neg;
    wire sign_qi = op_conj_f ^ op_neg;
    wire sign_qq = op_load ? load_conj : op_conj_a ^ op_neg;

    // operand register
    // The file word and the product signs are registered as they are; the Booth
    // digits are formed after the register, ahead of the partial products, so that
    // the 48-word read multiplexer has the cycle to itself.
    wire       operand_clk;
    reg        valid1;
    reg [31:0] mcand1;
    reg [31:0] mplier1;
    reg        sign_ii1;
    reg        sign_iq1;
    reg        sign_qi1;
    reg        sign_qq1;
    reg        first1;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        mcand1 <= multiplicand;
        mplier1 <= multiplier;
        sign_ii1 <= sign_ii;
        sign_iq1 <= sign_iq;
        sign_qi1 <= sign_qi;
        sign_qq1 <= sign_qq;
        first1 <= op_first | op_load;
    end

    // Booth digits of both multiplier halves
    reg [7:0] one_i1;
    reg [7:0] two_i1;
    reg [7:0] one_q1;
    reg [7:0] two_q1;
    reg [7:0] neg_ii1;
    reg [7:0] neg_iq1;
    reg [7:0] neg_qi1;
    reg [7:0] neg_qq1;
    reg [16:0] bits_i;
    reg [16:0] bits_q;

    always @* begin
        bits_i = {mplier1[31:16], 1'b0};
        bits_q = {mplier1[15:0], 1'b0};
        for (k = 0; k < 8; k = k + 1) begin
            one_i1[k] = bits_i[2*k+1] ^ bits_i[2*k];
            two_i1[k] = (bits_i[2*k+2] & ~bits_i[2*k+1] & ~bits_i[2*k]) | (~bits_i[2*k+2] & bits_i[2*k+1] & bits_i[2*k]);
            neg_ii1[k] = bits_i[2*k+2] ^ sign_ii1;
            neg_qq1[k] = bits_i[2*k+2] ^ sign_qq1;
            one_q1[k] = bits_q[2*k+1] ^ bits_q[2*k];
            two_q1[k] = (bits_q[2*k+2] & ~bits_q[2*k+1] & ~bits_q[2*k]) | (~bits_q[2*k+2] & bits_q[2*k+1] & bits_q[2*k]);
            neg_iq1[k] = bits_q[2*k+2] ^ sign_iq1;
            neg_qi1[k] = bits_q[2*k+2] ^ sign_qi1;
        end
    end

    // Partial products: each Booth row is 18 bits with its sign bit inverted, and the
    // constant below removes the 2^17 that the inversion adds to each of the 16 rows.
    localparam [32:0] ROW_OFFSET = 33'h0AAAC0000;

    reg [32:0] rows [0:1][0:17];
    reg [32:0] level1 [0:1][0:11];
    reg [32:0] level2 [0:1][0:7];
    reg [32:0] level3 [0:1][0:5];
    reg [32:0] level4 [0:1][0:3];
    reg [32:0] level5 [0:1][0:2];
    reg [32:0] level6 [0:1][0:1];
    reg [17:0] mcand_ext [0:1];
    reg [17:0] row_bits;
    reg [32:0] neg_bits_a [0:1];
    reg [32:0] neg_bits_b [0:1];

    always @* begin
        mcand_ext[0] = {{2{mcand1[31]}}, mcand1[31:16]};
        mcand_ext[1] = {{2{mcand1[15]}}, mcand1[15:0]};
        for (p = 0; p < 2; p = p + 1) begin
            neg_bits_a[p] = ROW_OFFSET;
            neg_bits_b[p] = 33'd0;
        end

        // I = mi xi + mq xq, Q = mi xq + mq xi
        for (k = 0; k < 8; k = k + 1) begin
            row_bits = (one_i1[k] ? mcand_ext[0] : 18'd0) | (two_i1[k] ? {mcand_ext[0][16:0], 1'b0} : 18'd0);
            row_bits = row_bits ^ {18{neg_ii1[k]}};
            rows[0][k] = {15'd0, ~row_bits[17], row_bits[16:0]} << (2 * k);
            neg_bits_a[0][2*k] = neg_ii1[k];

            row_bits = (one_q1[k] ? mcand_ext[1] : 18'd0) | (two_q1[k] ? {mcand_ext[1][16:0], 1'b0} : 18'd0);
            row_bits = row_bits ^ {18{neg_iq1[k]}};
            rows[0][k+8] = {15'd0, ~row_bits[17], row_bits[16:0]} << (2 * k);
            neg_bits_b[0][2*k] = neg_iq1[k];

            row_bits = (one_q1[k] ? mcand_ext[0] : 18'd0) | (two_q1[k] ? {mcand_ext[0][16:0], 1'b0} : 18'd0);
            row_bits = row_bits ^ {18{neg_qi1[k]}};
            rows[1][k] = {15'd0, ~row_bits[17], row_bits[16:0]} << (2 * k);
            neg_bits_a[1][2*k] = neg_qi1[k];

            row_bits = (one_i1[k] ? mcand_ext[1] : 18'd0) | (two_i1[k] ? {mcand_ext[1][16:0], 1'b0} : 18'd0);
            row_bits = row_bits ^ {18{neg_qq1[k]}};
            rows[1][k+8] = {15'd0, ~row_bits[17], row_bits[16:0]} << (2 * k);
            neg_bits_b[1][2*k] = neg_qq1[k];
        end

        // carry-save tree, 18 rows to 2
        for (p = 0; p < 2; p = p + 1) begin
            rows[p][16] = neg_bits_a[p];
            rows[p][17] = neg_bits_b[p];
            for (k = 0; k < 6; k = k + 1) begin
                level1[p][2*k] = rows[p][3*k] ^ rows[p][3*k+1] ^ rows[p][3*k+2];
                level1[p][2*k+1] = ((rows[p][3*k] & rows[p][3*k+1]) | (rows[p][3*k] & rows[p][3*k+2]) | (rows[p][3*k+1] & rows[p][3*k+2])) << 1;
            end
            for (k = 0; k < 4; k = k + 1) begin
                level2[p][2*k] = level1[p][3*k] ^ level1[p][3*k+1] ^ level1[p][3*k+2];
                level2[p][2*k+1] = ((level1[p][3*k] & level1[p][3*k+1]) | (level1[p][3*k] & level1[p][3*k+2]) | (level1[p][3*k+1] & level1[p][3*k+2])) << 1;
            end
            for (k = 0; k < 2; k = k + 1) begin
                level3[p][2*k] = level2[p][3*k] ^ level2[p][3*k+1] ^ level2[p][3*k+2];
                level3[p][2*k+1] = ((level2[p][3*k] & level2[p][3*k+1]) | (level2[p][3*k] & level2[p][3*k+2]) | (level2[p][3*k+1] & level2[p][3*k+2])) << 1;
            end
            level3[p][4] = level2[p][6];
            level3[p][5] = level2[p][7];
            for (k = 0; k < 2; k = k + 1) begin
                level4[p][2*k] = level3[p][3*k] ^ level3[p][3*k+1] ^ level3[p][3*k+2];
                level4[p][2*k+1] = ((level3[p][3*k] & level3[p][3*k+1]) | (level3[p][3*k] & level3[p][3*k+2]) | (level3[p][3*k+1] & level3[p][3*k+2])) << 1;
            end
            level5[p][0] = level4[p][0] ^ level4[p][1] ^ level4[p][2];
            level5[p][1] = ((level4[p][0] & level4[p][1]) | (level4[p][0] & level4[p][2]) | (level4[p][1] & level4[p][2])) << 1;
            level5[p][2] = level4[p][3];
            level6[p][0] = level5[p][0] ^ level5[p][1] ^ level5[p][2];
            level6[p][1] = ((level5[p][0] & level5[p][1]) | (level5[p][0] & level5[p][2]) | (level5[p][1] & level5[p][2])) << 1;
        end
    end

    // multiply stage 1
    wire       multiply_clk;
    reg        valid2;
    reg [32:0] sum_i2;
    reg [32:0] carry_i2;
    reg [32:0] sum_q2;
    reg [32:0] carry_q2;
    reg        first2;

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (valid1),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always @(posedge multiply_clk) begin
        sum_i2 <= level6[0][0];
        carry_i2 <= level6[0][1];
        sum_q2 <= level6[1][0];
        carry_q2 <= level6[1][1];
        first2 <= first1;
    end

    // multiply stage 2
    wire       product_clk;
    reg        valid3;
    reg [32:0] product_i3;
    reg [32:0] product_q3;
    reg        first3;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (valid2),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_i3 <= sum_i2 + carry_i2;
        product_q3 <= sum_q2 + carry_q2;
        first3 <= first2;
    end

    // accumulate
    wire        acc_clk;
    wire [39:0] addend_i = {{7{product_i3[32]}}, product_i3};
    wire [39:0] addend_q = {{7{product_q3[32]}}, product_q3};

    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (valid3),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    always @(posedge acc_clk) begin
        acc_i <= first3 ? addend_i : acc_i + addend_i;
        acc_q <= first3 ? addend_q : acc_q + addend_q;
    end

    // stage valids
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= op_valid;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

endmodule
