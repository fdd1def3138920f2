// Input streams, sample banks, configuration shadows and chip reads
//
// Sample words are counted at the port, packed two chips to a bank word and
// written to the two sample banks in turn, one slot per bank. The first word of
// a slot loads that bank's configuration shadow from the live registers. Chip
// reads for the matched filter return SAT16((e << 4) - i) four cycles after the
// request, with the interference word taken from the tail bank.

module front_end (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              samp_valid,
    output reg         samp_ready,
    input      [15:0]  samp_data,

    input              chest_valid,
    output reg         chest_ready,
    input      [23:0]  chest_data,

    output reg         est_valid,
    input              est_ready,
    output reg [23:0]  est_data,

    input              estimates_start,
    input      [4:0]   cfg_k,
    input      [5:0]   cfg_w,

    input      [4:0]   reg_k,
    input      [5:0]   reg_w,
    input              reg_two_pass,
    input              reg_enable,
    input      [4:0]   reg_sr,
    input      [4:0]   reg_sy,
    input      [4:0]   reg_rg,
    input      [15:0]  reg_noise,
    input      [15:0]  reg_scramble,
    input      [127:0] reg_midamble,

    output reg [187:0] shadow0,
    output reg [187:0] shadow1,
    output reg [1:0]   bank_started,
    output reg [1:0]   bank_full,
    input      [1:0]   bank_release,

    output             samp0_en,
    output             samp0_we,
    output     [8:0]   samp0_addr,
    output     [31:0]  samp0_wdata,
    input      [31:0]  samp0_rdata,

    output             samp1_en,
    output             samp1_we,
    output     [8:0]   samp1_addr,
    output     [31:0]  samp1_wdata,
    input      [31:0]  samp1_rdata,

    input              cr_valid,
    input              cr_bank,
    input      [9:0]   cr_chip,
    input              cr_zero,
    input              cr_sub,
    input      [7:0]   cr_tail_addr,
    output reg         cr_data_valid,
    output reg [31:0]  cr_data,

    output             tail_en,
    output     [7:0]   tail_addr,
    input      [31:0]  tail_rdata
);

    localparam [9:0] LAST_CHIP = 10'd863;
    localparam [8:0] LAST_WORD = 9'd431;

    // sample port
    reg  [9:0] port_chip;
    reg        port_bank;

    wire       samp_take = samp_valid & samp_ready;
    wire       slot_first = samp_take & (port_chip == 10'd0);
    wire       slot_last = samp_take & (port_chip == LAST_CHIP);
    wire [1:0] capture = {slot_first & port_bank, slot_first & ~port_bank};

    reg        write_valid;
    reg        write_bank;
    reg  [8:0] write_addr;
    wire       write_last = write_valid & (write_addr == LAST_WORD);

    wire [9:0] chip_next = slot_last ? 10'd0 : port_chip + {9'd0, samp_take};
    wire       bank_next = port_bank ^ slot_last;
    wire [1:0] started_next = (bank_started | capture) & ~bank_release;

    // The next word may only open a slot in a bank that is free again, so ready
    // looks one word ahead. Ready is worked out from the registered state for
    // both outcomes of this cycle's transfer, and samp_valid only selects
    // between them: through chip_next it crossed the 10-bit count and compare,
    // and missed setup at ss by 0.36 ns from the port (r16 sign-off).
    wire       at_last = port_chip == LAST_CHIP;
    wire       at_first = port_chip == 10'd0;
    wire [1:0] released = bank_started & ~bank_release;
    // no transfer: the count and bank stay, and a slot opens only at chip 0,
    // where the word that opened it was taken already
    wire       ready_idle = ~at_first | ~released[port_bank];
    // a transfer: the count moves on, and wraps to chip 0 of the other bank
    // after the last chip; at chip 0 it opens a slot in the current bank
    wire [9:0] chip_take = at_last ? 10'd0 : port_chip + 10'd1;
    wire       bank_take = port_bank ^ at_last;
    wire [1:0] opened = at_first ? {port_bank, ~port_bank} : 2'b00;
    wire [1:0] started_take = (bank_started | opened) & ~bank_release;
    wire       ready_take = (chip_take != 10'd0) | ~started_take[bank_take];
    wire       ready_next = samp_take ? ready_take : ready_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_chip <= 10'd0;
            port_bank <= 1'b0;
            samp_ready <= 1'b0;
            bank_started <= 2'b00;
            bank_full <= 2'b00;
        end else begin
            port_chip <= chip_next;
            port_bank <= bank_next;
            samp_ready <= ready_next;
            bank_started <= started_next;
            bank_full <= (bank_full | {write_last & write_bank, write_last & ~write_bank}) & ~bank_release;
        end
    end

    // configuration shadows
    wire [187:0] live_config = {reg_midamble, reg_scramble, reg_noise, reg_rg, reg_sy, reg_sr,
                                reg_enable, reg_two_pass, reg_w, reg_k};
    wire         shadow0_clk;
    wire         shadow1_clk;

    clock_gate u_shadow0_gate (
        .clk         (clk),
        .enable      (capture[0]),
        .test_enable (scan_en),
        .gated_clk   (shadow0_clk)
    );

    clock_gate u_shadow1_gate (
        .clk         (clk),
        .enable      (capture[1]),
        .test_enable (scan_en),
        .gated_clk   (shadow1_clk)
    );

    always @(posedge shadow0_clk) begin
        shadow0 <= live_config;
    end

    always @(posedge shadow1_clk) begin
        shadow1 <= live_config;
    end

    // chip packing
    reg  [15:0] even_chip;
    reg  [31:0] write_data;
    wire        write_clk;
    wire        odd_take = samp_take & port_chip[0];

    always @(posedge clk) begin
        if (samp_take & ~port_chip[0]) begin
            even_chip <= samp_data;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (odd_take),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= {even_chip, samp_data};
        write_bank <= port_bank;
        write_addr <= port_chip[9:1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= odd_take;
        end
    end

    // sample bank requests
    // Writes and chip reads never meet in one bank: reads wait for a full bank,
    // and a bank is refilled only after its release.
    wire read_request = cr_valid & ~cr_zero;
    wire write0 = write_valid & ~write_bank;
    wire write1 = write_valid & write_bank;

    assign samp0_en = write0 | (read_request & ~cr_bank);
    assign samp0_we = write0;
    assign samp0_addr = write0 ? write_addr : cr_chip[9:1];
    assign samp0_wdata = write_data;

    assign samp1_en = write1 | (read_request & cr_bank);
    assign samp1_we = write1;
    assign samp1_addr = write1 ? write_addr : cr_chip[9:1];
    assign samp1_wdata = write_data;

    assign tail_en = cr_valid & cr_sub & ~cr_zero;
    assign tail_addr = cr_tail_addr & {8{tail_en}};

    // chip read pipeline
    reg [2:0] read_valid;
    reg [2:0] read_zero;
    reg [2:0] read_sub;
    reg [2:0] read_bank;
    reg [2:0] read_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 3'd0;
        end else begin
            read_valid <= {read_valid[1:0], cr_valid};
        end
    end

    always @(posedge clk) begin
        read_zero <= {read_zero[1:0], cr_zero};
        read_sub <= {read_sub[1:0], cr_sub};
        read_bank <= {read_bank[1:0], cr_bank};
        read_half <= {read_half[1:0], cr_chip[0]};
    end

    // cancelled chip
    wire [31:0] sample_word = read_bank[2] ? samp1_rdata : samp0_rdata;
    wire [15:0] chip = read_half[2] ? sample_word[15:0] : sample_word[31:16];
    wire [31:0] interference = read_sub[2] ? tail_rdata : 32'd0;

    wire signed [16:0] diff_i = {{5{chip[15]}}, chip[15:8], 4'd0} - {interference[31], interference[31:16]};
    wire signed [16:0] diff_q = {{5{chip[7]}}, chip[7:0], 4'd0} - {interference[15], interference[15:0]};

    function automatic [15:0] sat16;
        input signed [16:0] value;
        begin
            if (value[16] != value[15]) begin
                sat16 = value[16] ? 16'h8000 : 16'h7fff;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    wire [31:0] chip_value = read_zero[2] ? 32'd0 : {sat16(diff_i), sat16(diff_q)};
    wire        answer_clk;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (read_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        cr_data <= chip_value;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cr_data_valid <= 1'b0;
        end else begin
            cr_data_valid <= read_valid[2];
        end
    end

    // estimate window
    reg  [4:0] est_tap;
    reg  [3:0] est_code;
    reg        est_open;
    reg        skid_valid;
    reg [23:0] skid_data;

    wire       chest_take = chest_valid & chest_ready;
    wire       tap_last = {1'b0, est_tap} == cfg_w - 6'd1;
    wire       code_last = {1'b0, est_code} == cfg_k - 5'd1;
    wire       open_next = estimates_start | (est_open & ~(chest_take & tap_last & code_last));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_tap <= 5'd0;
            est_code <= 4'd0;
            est_open <= 1'b0;
        end else if (estimates_start) begin
            est_tap <= 5'd0;
            est_code <= 4'd0;
            est_open <= 1'b1;
        end else begin
            est_open <= open_next;
            if (chest_take) begin
                est_tap <= tap_last ? 5'd0 : est_tap + 5'd1;
                if (tap_last) begin
                    est_code <= est_code + 4'd1;
                end
            end
        end
    end

    // estimate skid buffer
    wire out_free = ~est_valid | est_ready;
    wire out_load = out_free & (skid_valid | chest_take);
    wire skid_load = ~out_free & chest_take;
    wire skid_valid_next = skid_valid ? ~out_free : skid_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_valid <= 1'b0;
            skid_valid <= 1'b0;
            chest_ready <= 1'b0;
        end else begin
            est_valid <= ~out_free | skid_valid | chest_take;
            skid_valid <= skid_valid_next;
            chest_ready <= open_next & ~skid_valid_next;
        end
    end

    wire out_clk;
    wire skid_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge out_clk) begin
        est_data <= skid_valid ? skid_data : chest_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= chest_data;
    end

endmodule
