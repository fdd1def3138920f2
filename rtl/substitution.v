// Forward and backward substitution of both fields of a block pair
//
// The lanes run split, with field 1 on lanes 0 and 2 and field 2 on lanes 1 and 3, so that
// every factor word read serves both fields, and each lane file keeps the last three rows
// of its field. Each element is one dot product shared by the two lanes of a field. Bus 0
// carries the lag-2 words, the tail of the lag-0 row and finally a constant that adds y (or
// z) from the file, and bus 1 carries the lag-1 words and the head of the lag-0 row. The
// term on the previous element's result comes last, so elements follow back to back unless
// the 10-cycle result loop is longer.
module substitution #(
    parameter LANES = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    input  wire              start,
    output reg               done,
    input  wire [4:0]        cfg_k,

    output reg               chol0_en,
    output reg  [8:0]        chol0_addr,
    input  wire [31:0]       chol0_rdata,
    output reg               chol1_en,
    output reg  [8:0]        chol1_addr,
    input  wire [31:0]       chol1_rdata,
    output reg               chol2_en,
    output reg  [8:0]        chol2_addr,
    input  wire [31:0]       chol2_rdata,
    output reg               vec_en,
    output reg               vec_we,
    output reg  [8:0]        vec_addr,
    output reg  [31:0]       vec_wdata,
    input  wire [31:0]       vec_rdata,

    output reg               lc_valid,
    output wire [LANES-1:0]  lc_mask,
    output wire              lc_split,
    output reg  [31:0]       lc_bus0,
    output reg  [31:0]       lc_bus1,
    output reg  [5:0]        lc_addr0,
    output reg  [5:0]        lc_addr1,
    output reg               lc_conj_a,
    output reg               lc_first,
    output wire              lc_neg,
    output reg               lc_last,
    output wire [1:0]        lc_post,
    output reg  [15:0]       lc_m,
    output reg  [4:0]        lc_e,
    output wire              lc_pair,
    output reg  [15:0]       lc_tag,
    output wire [LANES-1:0]  fw0_mask,
    output reg  [5:0]        fw0_addr,
    output wire [31:0]       fw0_data,
    output wire [LANES-1:0]  fw1_mask,
    output reg  [5:0]        fw1_addr,
    output wire [31:0]       fw1_data,

    input  wire              res0_valid,
    input  wire [31:0]       res0_data,
    input  wire [15:0]       res0_tag,
    input  wire              res1_valid,
    input  wire [31:0]       res1_data
);

    localparam [1:0] BUS0_NONE = 2'd0;
    localparam [1:0] BUS0_LAG2 = 2'd1;
    localparam [1:0] BUS0_LAG0 = 2'd2;
    localparam [1:0] BUS0_INIT = 2'd3;
    localparam [1:0] BUS1_NONE = 2'd0;
    localparam [1:0] BUS1_LAG1 = 2'd1;
    localparam [1:0] BUS1_LAG0 = 2'd2;

    // -16384 and -128 on I, subtracted like every other term
    localparam [31:0] INIT_FORWARD = 32'hC000_0000;
    localparam [31:0] INIT_BACKWARD = 32'hFF80_0000;

    localparam [LANES-1:0] LANE0 = 1;
    localparam [LANES-1:0] LANE1 = 2;
    localparam [LANES-1:0] BUS0_LANES = 3;
    localparam [LANES-1:0] BUS1_LANES = 12;
    localparam [LANES-1:0] FIELD1_LANES = 5;
    localparam [LANES-1:0] FIELD2_LANES = 10;

    function [6:0] triangle;
        input [3:0] n;
        reg   [7:0] product;
        begin
            product = {4'd0, n} * ({4'd0, n} + 8'd1);
            triangle = product[7:1];
        end
    endfunction

    function [1:0] section;
        input [3:0] row;
        begin
            case (row)
                4'd0, 4'd3, 4'd6, 4'd9: section = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10: section = 2'd1;
                default: section = 2'd2;
            endcase
        end
    endfunction

    function [1:0] section_next;
        input [1:0] value;
        begin
            section_next = value == 2'd2 ? 2'd0 : value + 2'd1;
        end
    endfunction

    function [1:0] section_previous;
        input [1:0] value;
        begin
            section_previous = value == 2'd0 ? 2'd2 : value - 2'd1;
        end
    endfunction

    wire [3:0] last_code = cfg_k[3:0] - 4'd1;

    // Phase control

    reg        busy;
    reg        running;
    reg  [1:0] warm;
    reg  [4:0] countdown;
    reg  [2:0] age;
    wire       at_init = countdown == 5'd0;
    wire       element_load;
    wire       element_end = running & at_init;

    // Element generator

    reg        next_backward;
    reg  [3:0] next_row;
    reg  [3:0] next_code;
    reg        next_more;

    wire       next_row_end = next_backward ? next_code == 4'd0 : next_code == last_code;
    wire       next_has_lag1 = next_backward ? next_row != 4'd10 : next_row != 4'd0;
    wire       next_has_lag2 = next_backward ? next_row <= 4'd8 : next_row >= 4'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_backward <= 1'b0;
            next_row <= 4'd0;
            next_code <= 4'd0;
            next_more <= 1'b0;
        end else if (start & ~busy) begin
            next_backward <= 1'b0;
            next_row <= 4'd0;
            next_code <= 4'd0;
            next_more <= 1'b1;
        end else if (element_load) begin
            if (!next_backward) begin
                if (!next_row_end) begin
                    next_code <= next_code + 4'd1;
                end else if (next_row != 4'd10) begin
                    next_code <= 4'd0;
                    next_row <= next_row + 4'd1;
                end else begin
                    next_backward <= 1'b1;
                    next_code <= last_code;
                end
            end else begin
                if (!next_row_end) begin
                    next_code <= next_code - 4'd1;
                end else if (next_row != 4'd0) begin
                    next_code <= last_code;
                    next_row <= next_row - 4'd1;
                end else begin
                    next_more <= 1'b0;
                end
            end
        end
    end

    // Element plan, two stages behind the generator
    // The chol0 base is 136 min(r, 2) plus a(a + 1)/2 forward or a backward. Adding c
    // (forward) or c(c + 1)/2 (backward) then gives a lag-0 word, and c = a the pivot.

    reg  [3:0] plan_lag0;
    reg  [8:0] plan_base;

    wire [8:0] block_base = next_row == 4'd0 ? 9'd0 : (next_row == 4'd1 ? 9'd136 : 9'd272);

    always @(posedge clk) begin
        plan_lag0 <= next_backward ? last_code - next_code : next_code;
        plan_base <= block_base + (next_backward ? {5'd0, next_code} : {2'd0, triangle(next_code)});
    end

    // Lag-0 split and element length
    // With lag-2 terms, bus 0 takes the last half of the lag-0 row (or its only term) and
    // bus 1 the rest, and without them bus 0 takes the whole row. The last lag-0 term reads
    // the previous result and sits one cycle before the init term, so an element with lag-0
    // terms lasts at least 11 cycles and any other at least 10.

    reg  [3:0] plan_split;
    reg  [4:0] plan_lag2_end;
    reg  [4:0] plan_lag0_end;
    reg  [4:0] plan_start;

    wire [2:0] half = plan_lag0 == 4'd1 ? 3'd1 : plan_lag0[3:1];
    wire [3:0] rest = plan_lag0 - {1'b0, half};
    wire [4:0] span = next_has_lag2 ? cfg_k + {2'd0, half} : (next_has_lag1 ? cfg_k - 5'd1 : {1'b0, plan_lag0});
    wire [4:0] least = plan_lag0 == 4'd0 ? 5'd9 : 5'd10;

    always @(posedge clk) begin
        if (next_has_lag2) begin
            plan_split <= {1'b0, half};
            plan_lag2_end <= cfg_k + {2'd0, half};
            plan_lag0_end <= cfg_k + {1'b0, rest};
        end else begin
            plan_split <= plan_lag0;
            plan_lag2_end <= {1'b0, plan_lag0};
            plan_lag0_end <= next_has_lag1 ? cfg_k : 5'd0;
        end
        plan_start <= span > least ? span : least;
    end

    // Current element

    reg        backward;
    reg  [3:0] row;
    reg  [3:0] code;
    reg        has_lag1;
    reg        lag1_upper;
    reg  [3:0] split;
    reg  [4:0] lag2_end;
    reg  [4:0] lag0_end;
    reg  [8:0] base;
    reg  [1:0] section_row;
    reg  [1:0] section_lag1;
    reg  [1:0] section_lag2;
    reg        fetch_y;
    reg        last_element;
    wire       element_clk;
    wire [1:0] next_section = section(next_row);

    assign element_load = next_more & (warm == 2'd0) & (~running | at_init);

    clock_gate u_element_gate (
        .clk         (clk),
        .enable      (element_load),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
    );

    always @(posedge element_clk) begin
        backward <= next_backward;
        row <= next_row;
        code <= next_code;
        has_lag1 <= next_has_lag1;
        lag1_upper <= next_backward ? next_row != 4'd0 : next_row >= 4'd2;
        split <= plan_split;
        lag2_end <= plan_lag2_end;
        lag0_end <= plan_lag0_end;
        base <= plan_base;
        section_row <= next_section;
        section_lag1 <= next_backward ? section_next(next_section) : section_previous(next_section);
        section_lag2 <= next_backward ? section_previous(next_section) : section_next(next_section);
        fetch_y <= ~next_backward | next_row <= 4'd7;
        last_element <= next_backward & next_row == 4'd0 & next_code == 4'd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            running <= 1'b0;
            warm <= 2'd0;
            countdown <= 5'd0;
            age <= 3'd0;
        end else begin
            if (start & ~busy) begin
                busy <= 1'b1;
                warm <= 2'd2;
            end else if (warm != 2'd0) begin
                warm <= warm - 2'd1;
            end
            if (done) begin
                busy <= 1'b0;
            end

            if (element_load) begin
                running <= 1'b1;
                countdown <= plan_start;
                age <= 3'd0;
            end else if (running) begin
                if (at_init) begin
                    running <= 1'b0;
                end else begin
                    countdown <= countdown - 5'd1;
                end
                if (age != 3'd7) begin
                    age <= age + 3'd1;
                end
            end
        end
    end

    // Operations of the issue cycle, counted down to the init term at 0
    // bus 0: 1 .. split lag 0, split + 1 .. lag2_end lag 2
    // bus 1: 0 .. K - 1 lag 1, K .. lag0_end - 1 lag 0

    wire in_lag0_bus0 = ~at_init & ({1'b0, split} >= countdown);
    wire in_lag2 = ({1'b0, split} < countdown) & (lag2_end >= countdown);
    wire in_lag1 = has_lag1 & (countdown < cfg_k);
    wire in_lag0_bus1 = ~in_lag1 & (countdown < lag0_end);
    wire in_lag0 = in_lag0_bus0 | in_lag0_bus1;

    reg  [3:0] lag2_column;
    reg  [3:0] lag1_column;
    reg  [3:0] lag0_column;

    always @(posedge clk) begin
        if (element_load) begin
            lag2_column <= 4'd0;
            lag1_column <= next_backward ? last_code : 4'd0;
            lag0_column <= next_backward ? last_code : 4'd0;
        end else if (running) begin
            if (in_lag2) begin
                lag2_column <= lag2_column + 4'd1;
            end
            if (in_lag1) begin
                lag1_column <= backward ? lag1_column - 4'd1 : lag1_column + 4'd1;
            end
            if (in_lag0) begin
                lag0_column <= backward ? lag0_column - 4'd1 : lag0_column + 4'd1;
            end
        end
    end

    wire [3:0] column = at_init ? code : lag0_column;
    wire [8:0] lag0_word = base + (backward ? {2'd0, triangle(column)} : {5'd0, column});
    wire [8:0] lag1_word = {lag1_upper, backward ? {lag1_column, code} : {code, lag1_column}};
    wire [8:0] lag2_word = {1'b0, backward ? {lag2_column, code} : {code, lag2_column}};

    wire [1:0] bus0_kind = at_init ? BUS0_INIT : (in_lag0_bus0 ? BUS0_LAG0 : (in_lag2 ? BUS0_LAG2 : BUS0_NONE));
    wire [1:0] bus1_kind = in_lag1 ? BUS1_LAG1 : (in_lag0_bus1 ? BUS1_LAG0 : BUS1_NONE);
    wire [5:0] addr0 = at_init ? {section_row, code} :
                       (in_lag0_bus0 ? {section_row, lag0_column} :
                       (in_lag2 ? {section_lag2, lag2_column} : 6'd0));
    wire [5:0] addr1 = in_lag1 ? {section_lag1, lag1_column} : (in_lag0_bus1 ? {section_row, lag0_column} : 6'd0);
    wire       first = age == 3'd0;

    // Factor reads

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chol0_en <= 1'b0;
            chol0_addr <= 9'd0;
            chol1_en <= 1'b0;
            chol1_addr <= 9'd0;
            chol2_en <= 1'b0;
            chol2_addr <= 9'd0;
        end else begin
            chol0_en <= running & (in_lag0 | at_init);
            chol0_addr <= running & (in_lag0 | at_init) ? lag0_word : 9'd0;
            chol1_en <= running & in_lag1;
            chol1_addr <= running & in_lag1 ? lag1_word : 9'd0;
            chol2_en <= running & in_lag2;
            chol2_addr <= running & in_lag2 ? lag2_word : 9'd0;
        end
    end

    // Operation pipeline, stages 1 to 4, until the factor words arrive

    reg        stage_valid [1:4];
    reg  [1:0] stage_bus0 [1:4];
    reg  [1:0] stage_bus1 [1:4];
    reg  [5:0] stage_addr0 [1:4];
    reg  [5:0] stage_addr1 [1:4];
    reg        stage_first [1:4];
    reg        stage_last [1:4];
    reg        stage_backward [1:4];
    reg  [4:0] tag_row;
    wire       pipe_clk;
    integer    stage;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 4; stage = stage + 1) begin
                stage_valid[stage] <= 1'b0;
            end
        end else begin
            stage_valid[1] <= running & (first | bus0_kind != BUS0_NONE | bus1_kind != BUS1_NONE);
            for (stage = 2; stage <= 4; stage = stage + 1) begin
                stage_valid[stage] <= stage_valid[stage - 1];
            end
        end
    end

    always @(posedge pipe_clk) begin
        stage_bus0[1] <= bus0_kind;
        stage_bus1[1] <= bus1_kind;
        stage_addr0[1] <= addr0;
        stage_addr1[1] <= addr1;
        stage_first[1] <= first;
        stage_last[1] <= at_init;
        stage_backward[1] <= backward;
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            stage_bus0[stage] <= stage_bus0[stage - 1];
            stage_bus1[stage] <= stage_bus1[stage - 1];
            stage_addr0[stage] <= stage_addr0[stage - 1];
            stage_addr1[stage] <= stage_addr1[stage - 1];
            stage_first[stage] <= stage_first[stage - 1];
            stage_last[stage] <= stage_last[stage - 1];
            stage_backward[stage] <= stage_backward[stage - 1];
        end
    end

    // row and final flag of the element for its result tag
    always @(posedge clk) begin
        if (element_end) begin
            tag_row <= {last_element, row};
        end
    end

    // Lane command
    // The command registers are cleared by reset because the lanes serve the other phases
    // through the same OR before this unit has ever run.

    wire       issue = stage_valid[4];
    wire       issue_last = issue & stage_last[4];
    wire       use_bus0 = stage_first[4] | stage_bus0[4] != BUS0_NONE;
    wire       use_bus1 = stage_first[4] | stage_bus1[4] != BUS1_NONE;
    wire       command_clk;
    reg [31:0] bus0_word;
    reg [31:0] bus1_word;

    always @* begin
        case (stage_bus0[4])
            BUS0_LAG2: bus0_word = chol2_rdata;
            BUS0_LAG0: bus0_word = chol0_rdata;
            BUS0_INIT: bus0_word = stage_backward[4] ? INIT_BACKWARD : INIT_FORWARD;
            default:   bus0_word = 32'd0;
        endcase
        case (stage_bus1[4])
            BUS1_LAG1: bus1_word = chol1_rdata;
            BUS1_LAG0: bus1_word = chol0_rdata;
            default:   bus1_word = 32'd0;
        endcase
    end

    // one flag for each bus's lanes
    reg        bus0_used;
    reg        bus1_used;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            lc_valid <= 1'b0;
            bus0_used <= 1'b0;
            bus1_used <= 1'b0;
            lc_bus0 <= 32'd0;
            lc_bus1 <= 32'd0;
            lc_addr0 <= 6'd0;
            lc_addr1 <= 6'd0;
            lc_conj_a <= 1'b0;
            lc_first <= 1'b0;
            lc_last <= 1'b0;
            lc_m <= 16'd0;
            lc_e <= 5'd0;
            lc_tag <= 16'd0;
        end else begin
            lc_valid <= issue;
            bus0_used <= issue & use_bus0;
            bus1_used <= issue & use_bus1;
            lc_bus0 <= issue ? bus0_word : 32'd0;
            lc_bus1 <= issue ? bus1_word : 32'd0;
            lc_addr0 <= issue ? stage_addr0[4] : 6'd0;
            lc_addr1 <= issue ? stage_addr1[4] : 6'd0;
            lc_conj_a <= issue & stage_backward[4];
            lc_first <= issue & stage_first[4];
            lc_last <= issue_last;
            lc_m <= issue_last ? chol0_rdata[31:16] : 16'd0;
            lc_e <= issue_last ? chol0_rdata[4:0] : 5'd0;
            lc_tag <= issue_last ? {5'd0, tag_row, stage_addr0[4]} : 16'd0;
        end
    end

    assign lc_mask = (bus0_used ? BUS0_LANES : {LANES{1'b0}}) | (bus1_used ? BUS1_LANES : {LANES{1'b0}});
    assign lc_split = lc_valid;
    assign lc_neg = lc_valid;
    assign lc_post = {lc_last, 1'b0};
    assign lc_pair = lc_last;

    // Vector bank
    // y (forward) or z (backward) of both fields is read in cycles 1 and 2 of the element's
    // operations and lands in the init word of lanes 0 and 1 by cycle 6. Backward rows 10
    // to 8 skip this, because those z rows are still in the files from the forward pass.
    // Results come in cycle 8 of the next element and are written in cycles 9 and 10.

    wire       result0 = busy & res0_valid;
    wire       result1 = busy & res1_valid;
    wire       fetch_field1 = running & fetch_y & (age == 3'd5);
    wire       fetch_field2 = running & fetch_y & (age == 3'd6);
    reg  [6:1] fetch_stage;
    reg        write_pending;
    reg        write_final;
    reg  [3:0] write_row;
    reg  [3:0] write_code;
    reg  [5:0] fetch_slot;
    reg [31:0] staging;
    wire       capture = fetch_stage[4] | fetch_stage[5];
    wire       staging_clk;
    wire       wdata_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_stage <= 6'd0;
            write_pending <= 1'b0;
            done <= 1'b0;
            vec_en <= 1'b0;
            vec_we <= 1'b0;
            vec_addr <= 9'd0;
        end else begin
            fetch_stage <= {fetch_stage[5:1], fetch_field1};
            write_pending <= result0;
            done <= write_pending & write_final;
            vec_en <= result0 | write_pending | fetch_field1 | fetch_field2;
            vec_we <= result0 | write_pending;
            if (result0) begin
                vec_addr <= {1'b0, res0_tag[9:6], res0_tag[3:0]};
            end else if (write_pending) begin
                vec_addr <= {{1'b0, write_row} + 5'd11, write_code};
            end else if (fetch_field1) begin
                vec_addr <= {1'b0, row, code};
            end else if (fetch_field2) begin
                vec_addr <= {{1'b0, row} + 5'd11, code};
            end else begin
                vec_addr <= 9'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (result0) begin
            write_final <= res0_tag[10];
            write_row <= res0_tag[9:6];
            write_code <= res0_tag[3:0];
        end
        if (fetch_field1) begin
            fetch_slot <= {section_row, code};
        end
    end

    // field-2 result until its write, or y and z words on their way to the files
    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (result0 | capture),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk) begin
        staging <= result0 ? res1_data : vec_rdata;
    end

    clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (result0 | write_pending | vec_we),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_wdata <= 32'd0;
        end else begin
            vec_wdata <= result0 ? res0_data : (write_pending ? staging : 32'd0);
        end
    end

    // File writes
    // A result goes to both lanes of its field, an init word only to the lane that reads it.

    wire       init_write0 = fetch_stage[5];
    wire       init_write1 = fetch_stage[6];

    assign fw0_mask = result0 ? FIELD1_LANES : (init_write0 ? LANE0 : {LANES{1'b0}});
    assign fw0_data = result0 ? res0_data : (init_write0 ? staging : 32'd0);
    assign fw1_mask = result1 ? FIELD2_LANES : (init_write1 ? LANE1 : {LANES{1'b0}});
    assign fw1_data = result1 ? res1_data : (init_write1 ? staging : 32'd0);

    always @* begin
        fw0_addr = result0 ? res0_tag[5:0] : (init_write0 ? fetch_slot : 6'd0);
        fw1_addr = result1 ? res0_tag[5:0] : (init_write1 ? fetch_slot : 6'd0);
    end

endmodule
