// Left-looking scalar Cholesky of block rows 0 to 2, in place in the Cholesky banks
//
// Each lane takes one row of a group, and the lanes walk the columns together: load
// G(i, j) from local register 0, subtract L(i, m) conj(L(j, m)) and solve with the pivot
// of row j. A fetcher brings the next column's G into the local registers while a column
// runs, and a writer returns the results to the banks in cycles the operations leave
// free. On a row of the group the raw diagonal goes through rsqrt before a zero-product
// operation solves the lanes below it.
module factorizer #(
    parameter LANES = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    input  wire              start,
    output reg               done,
    output reg               pivot_clamp,
    input  wire [4:0]        cfg_k,

    output reg               chol0_en,
    output reg               chol0_we,
    output reg  [8:0]        chol0_addr,
    output reg  [31:0]       chol0_wdata,
    input  wire [31:0]       chol0_rdata,
    output reg               chol1_en,
    output reg               chol1_we,
    output reg  [8:0]        chol1_addr,
    output reg  [31:0]       chol1_wdata,
    input  wire [31:0]       chol1_rdata,
    output reg               chol2_en,
    output reg               chol2_we,
    output reg  [8:0]        chol2_addr,
    output reg  [31:0]       chol2_wdata,
    input  wire [31:0]       chol2_rdata,

    output reg               lc_valid,
    output reg  [LANES-1:0]  lc_mask,
    output reg  [31:0]       lc_bus0,
    output reg  [5:0]        lc_addr0,
    output wire              lc_local,
    output wire              lc_conj_a,
    output wire              lc_load,
    output reg               lc_shift14,
    output wire              lc_first,
    output reg               lc_neg,
    output reg               lc_last,
    output reg  [1:0]        lc_post,
    output reg  [15:0]       lc_m,
    output reg  [4:0]        lc_e,
    output reg  [15:0]       lc_tag,
    output reg  [LANES-1:0]  fw0_mask,
    output reg  [5:0]        fw0_addr,
    output reg  [31:0]       fw0_data,
    output reg  [LANES-1:0]  fw1_mask,
    output reg  [5:0]        fw1_addr,
    output reg  [31:0]       fw1_data,
    output reg  [LANES-1:0]  lw_mask,
    output reg  [31:0]       lw_data,

    input  wire              res0_valid,
    input  wire [2:0]        res0_lane,
    input  wire [31:0]       res0_data,
    input  wire [39:0]       res0_raw_i,
    input  wire [15:0]       res0_tag,
    input  wire              res1_valid,
    input  wire [2:0]        res1_lane,
    input  wire [31:0]       res1_data,
    input  wire [39:0]       res1_raw_i,
    input  wire [15:0]       res1_tag
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOAD = 3'd1;
    localparam [2:0] MAC = 3'd2;
    localparam [2:0] PIVOT = 3'd3;
    localparam [2:0] FINISH = 3'd4;

    localparam [2:0] LANE_COUNT = LANES[2:0];
    localparam [5:0] GROUP_ROWS = LANES[5:0];

    // An operation that reads the newest file word is decided FILE_GAP cycles after the
    // solve that writes it, because the result reaches the file 15 cycles after that
    // decision (one more per later port slot) and a file read comes 5 cycles after its own.
    localparam integer FILE_CYCLES = 11 + (LANES - 1) / 2;
    localparam integer LAST_CYCLES = (LANES + 1) / 2;
    localparam [3:0] FILE_GAP = FILE_CYCLES[3:0];
    localparam [1:0] LAST_GAP = LAST_CYCLES[1:0];

    // pivot ages: a zero operation decided at 3 meets lc_m loaded from rsqrt at 7
    localparam [2:0] ZERO_AGE = 3'd3;
    localparam [2:0] PIVOT_AGE = 3'd7;

    localparam [1:0] NO_BANK = 2'd3;

    // The zero operation multiplies the zero bus by file word 47, which is cleared at
    // start, so that the product is not X in simulation.
    localparam [5:0] ZERO_WORD = 6'd47;

    integer l;
    integer b;
    genvar g;

    assign lc_first = 1'b0;

    // Band addressing
    // Bank words take rows and columns as {block, code}, lane files as plain indices.

    // a(a+1)/2, the row start of a packed lower triangle
    // Written as arithmetic, not a table: Yosys turns a case table into a ROM and
    // moves the address register behind it, which leaves no register to match.
    function automatic [6:0] triangle;
        input [3:0] a;
        reg   [7:0] product;
        begin
            product = {4'd0, a} * ({4'd0, a} + 8'd1);
            triangle = product[7:1];
        end
    endfunction

    // word of entry (row, column) of the band, row at or below column, in its bank
    function automatic [8:0] band_address;
        input [5:0] row;
        input [5:0] column;
        reg   [1:0] lag;
        reg   [8:0] row_start;
        begin
            lag = row[5:4] - column[5:4];
            case (row[5:4])
                2'd1: row_start = 9'd136;
                2'd2: row_start = 9'd272;
                default: row_start = 9'd0;
            endcase
            case (lag)
                2'd0: band_address = row_start + {2'd0, triangle(row[3:0])} + {5'd0, column[3:0]};
                2'd1: band_address = {row[5], row[3:0], column[3:0]};
                default: band_address = {1'b0, row[3:0], column[3:0]};
            endcase
        end
    endfunction

    // the bank is the block lag
    function automatic [1:0] band_bank;
        input [1:0] row_block;
        input [1:0] column_block;
        begin
            band_bank = row_block - column_block;
        end
    endfunction

    wire [3:0] last_code = cfg_k[3:0] - 4'd1;

    function automatic [5:0] next_row;
        input [5:0] row;
        input [3:0] top_code;
        begin
            if (row[3:0] == top_code) begin
                next_row = {row[5:4] + 2'd1, 4'd0};
            end else begin
                next_row = {row[5:4], row[3:0] + 4'd1};
            end
        end
    endfunction

    // file word of a column
    function automatic [5:0] column_index;
        input [5:0] column;
        input [4:0] codes;
        begin
            case (column[5:4])
                2'd1: column_index = {2'd0, column[3:0]} + {1'b0, codes};
                2'd2: column_index = {2'd0, column[3:0]} + {codes, 1'b0};
                default: column_index = {2'd0, column[3:0]};
            endcase
        end
    endfunction

    // Operation stream state

    (* fsm_encoding = "none" *) reg  [2:0]  state;
    reg  [5:0]  group_start;
    reg  [5:0]  group_row;
    reg  [5:0]  rows_left;
    reg  [2:0]  lanes_used;
    reg  [5:0]  column;
    reg  [5:0]  column_row;
    reg         in_group;
    reg         before_group;
    reg  [2:0]  first_lane;
    reg  [2:0]  column_lanes;
    reg         last_column;
    reg  [5:0]  term;
    reg  [5:0]  term_row;
    reg         term_last;
    reg  [3:0]  file_wait;
    reg  [1:0]  last_wait;
    reg  [3:0]  solve_count;
    reg         urgent;
    reg         diag_busy;
    reg  [2:0]  pivot_age;

    reg         fetch_busy;
    reg  [2:0]  fetch_lane;
    reg  [5:0]  fetch_row;
    reg  [5:0]  fetch_column;

    wire [5:0]  column_next_row = next_row(column_row, last_code);
    wire [2:0]  top_lane = lanes_used - 3'd1;

    // Operation decision
    // A column on a row of the group reads that row's L from the banks, so its load waits
    // until at most the newest batch of results is unwritten, and its last term until
    // that batch has written its first lane (the column's row) and the row before has its
    // diagonal word. The load just before the group reads the previous group's last
    // diagonal word, which may still be on its way.

    reg              op_want;
    reg              op_read;
    reg              op_load;
    reg              op_mac;
    reg              op_last;
    reg              op_raw;
    reg  [2:0]       op_first;
    reg  [15:0]      op_tag;
    reg  [LANES-1:0] op_mask;

    wire [8:0]  term_address = band_address(column_row, term_row);
    wire [8:0]  diag_address = band_address(column_row, column_row);
    wire [8:0]  op_address = state == LOAD ? diag_address : term_address;

    always @* begin
        op_want = 1'b0;
        op_read = 1'b0;
        op_load = 1'b0;
        op_mac = 1'b0;
        op_last = 1'b0;
        op_first = first_lane;
        case (state)
            LOAD: begin
                op_load = 1'b1;
                op_last = column == 6'd0;
                op_read = !in_group;
                op_want = !fetch_busy
                          && !(before_group && diag_busy)
                          && !(in_group && solve_count > {1'b0, lanes_used})
                          && !(op_last && last_wait != 2'd0);
            end
            MAC: begin
                op_mac = 1'b1;
                op_read = 1'b1;
                op_last = term_last;
                op_want = !term_last
                          || (file_wait == 4'd0 && last_wait == 2'd0
                              && !(in_group && solve_count >= {1'b0, column_lanes})
                              && !(first_lane != 3'd0 && diag_busy));
            end
            PIVOT: begin
                op_last = 1'b1;
                op_first = first_lane + 3'd1;
                op_want = pivot_age >= ZERO_AGE && last_wait == 2'd0;
            end
            default: begin
            end
        endcase

        op_raw = in_group && state != PIVOT;
        if (op_raw) begin
            op_tag = {1'b1, first_lane, column_row, !last_column, 5'd0};
        end else if (state == PIVOT) begin
            op_tag = {1'b0, op_first, column_row, column_next_row};
        end else begin
            op_tag = {1'b0, 3'd0, column_row, group_row};
        end

        for (l = 0; l < LANES; l = l + 1) begin
            op_mask[l] = l[2:0] >= op_first && l[2:0] <= top_lane;
        end
    end

    // Results held for the writer

    reg  [LANES-1:0] pending;
    reg              batch_active;
    reg  [2:0]       write_lane;
    reg  [5:0]       write_row;
    reg  [5:0]       batch_column;
    reg  [5:0]       pivot_row;
    reg              zero_follows;
    reg  [30:0]      pivot_x;
    reg  [31:0]      hold_data;
    wire [31:0]      hold [0:LANES-1];
    wire [LANES-1:0] hold_pending;
    wire [15:0]      root_m;
    wire [4:0]       root_e;

    always @* begin
        hold_data = 32'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            hold_data = hold_data | hold[l];
        end
    end

    wire        batch_want = batch_active && |hold_pending;
    wire        diag_want = pivot_age == PIVOT_AGE && state != PIVOT;
    wire        write_want = batch_want || diag_want;
    wire [1:0]  write_bank = batch_want ? band_bank(write_row[5:4], batch_column[5:4]) : 2'd0;
    wire [8:0]  write_address = batch_want ? band_address(write_row, batch_column) : band_address(pivot_row, pivot_row);
    wire [31:0] write_data = batch_want ? hold_data : {root_m, 11'd0, root_e};
    wire [1:0]  fetch_bank = band_bank(fetch_row[5:4], fetch_column[5:4]);
    wire [8:0]  fetch_address = band_address(fetch_row, fetch_column);
    wire [1:0]  op_bank = state == LOAD ? 2'd0 : band_bank(column_row[5:4], term_row[5:4]);

    // Bank grant: operations, writer, fetcher. The writer moves up once a second batch
    // of results is on its way, so that no held result is overwritten.
    wire op_bank_busy = op_read && write_want && urgent && op_bank == write_bank;
    wire op_go = op_want && !op_bank_busy;
    wire op_bank_go = op_go && op_read;
    wire write_go = write_want && !(op_bank_go && op_bank == write_bank);
    wire fetch_go = fetch_busy
                    && !(op_bank_go && op_bank == fetch_bank)
                    && !(write_go && write_bank == fetch_bank);

    wire solve_go = op_go && op_last && !op_raw;
    wire column_end = op_go && op_last && state != PIVOT;
    wire column_step = (op_go && state == PIVOT) || (column_end && !in_group);
    wire group_step = column_end && last_column;
    wire fetch_arm = op_go && state == LOAD && !last_column;
    wire finish = state == FINISH && solve_count == 4'd0 && !diag_busy;
    wire write_batch_go = write_go && batch_want;
    wire write_diag_go = write_go && !batch_want;

    // next group
    wire [5:0] rows_after = rows_left - GROUP_ROWS;
    wire [2:0] lanes_after = rows_after < GROUP_ROWS ? rows_after[2:0] : LANE_COUNT;

    // Operation stream control

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            group_start <= 6'd0;
            group_row <= 6'd0;
            rows_left <= 6'd0;
            lanes_used <= 3'd0;
            column <= 6'd0;
            column_row <= 6'd0;
            in_group <= 1'b0;
            before_group <= 1'b0;
            first_lane <= 3'd0;
            column_lanes <= 3'd0;
            last_column <= 1'b0;
            term <= 6'd0;
            term_row <= 6'd0;
            term_last <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= finish;

            if (state == IDLE && start) begin
                state <= LOAD;
                group_start <= 6'd0;
                group_row <= 6'd0;
                rows_left <= {cfg_k, 1'b0} + {1'b0, cfg_k};
                lanes_used <= cfg_k == 5'd1 ? 3'd3 : LANE_COUNT;
                column_lanes <= cfg_k == 5'd1 ? 3'd3 : LANE_COUNT;
                column <= 6'd0;
                column_row <= 6'd0;
                in_group <= 1'b1;
                before_group <= 1'b0;
                first_lane <= 3'd0;
                last_column <= 1'b0;
            end

            if (op_go && state == LOAD && !op_last) begin
                state <= MAC;
                term <= 6'd0;
                term_row <= 6'd0;
                term_last <= column == 6'd1;
            end

            if (op_go && state == MAC && !op_last) begin
                term <= term + 6'd1;
                term_row <= next_row(term_row, last_code);
                term_last <= term + 6'd2 == column;
            end

            if (column_step) begin
                state <= LOAD;
                column <= column + 6'd1;
                column_row <= column_next_row;
                in_group <= in_group || before_group;
                before_group <= column + 6'd2 == group_start;
                first_lane <= in_group ? first_lane + 3'd1 : 3'd0;
                column_lanes <= in_group ? column_lanes - 3'd1 : lanes_used;
                last_column <= in_group ? column_lanes == 3'd2 : before_group && lanes_used == 3'd1;
            end

            if (column_end && in_group && !last_column) begin
                state <= PIVOT;
            end

            if (group_step) begin
                if (rows_left <= GROUP_ROWS) begin
                    state <= FINISH;
                end else begin
                    state <= LOAD;
                    group_start <= group_start + GROUP_ROWS;
                    group_row <= column_next_row;
                    rows_left <= rows_after;
                    lanes_used <= lanes_after;
                    column_lanes <= lanes_after;
                    column <= 6'd0;
                    column_row <= 6'd0;
                    in_group <= 1'b0;
                    before_group <= 1'b0;
                    first_lane <= 3'd0;
                    last_column <= 1'b0;
                end
            end

            if (finish) begin
                state <= IDLE;
            end
        end
    end

    // Fetcher

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_lane <= 3'd0;
            fetch_row <= 6'd0;
            fetch_column <= 6'd0;
        end else begin
            if (fetch_go) begin
                fetch_lane <= fetch_lane + 3'd1;
                fetch_row <= next_row(fetch_row, last_code);
                if (fetch_lane == top_lane) begin
                    fetch_busy <= 1'b0;
                end
            end

            if (fetch_arm) begin
                fetch_busy <= 1'b1;
                fetch_column <= column_next_row;
                fetch_lane <= in_group ? first_lane + 3'd1 : 3'd0;
                fetch_row <= in_group ? column_next_row : group_row;
            end

            if ((state == IDLE && start) || (group_step && rows_left > GROUP_ROWS)) begin
                fetch_busy <= 1'b1;
                fetch_lane <= 3'd0;
                fetch_row <= state == IDLE ? 6'd0 : column_next_row;
                fetch_column <= 6'd0;
            end
        end
    end

    // Dependency timers and counters
    // solve_count is the number of solve results not yet in the banks. Its sums are
    // formed beside the grant to keep them off the grant's path.

    wire [3:0] batch_size = {1'b0, column_lanes} - {3'd0, state == PIVOT};
    wire [3:0] count_up = solve_count + batch_size;
    wire [3:0] count_up_less = count_up - 4'd1;
    wire [3:0] count_less = solve_count - 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            file_wait <= 4'd0;
            last_wait <= 2'd0;
            solve_count <= 4'd0;
            urgent <= 1'b0;
            diag_busy <= 1'b0;
        end else begin
            if (solve_go) begin
                file_wait <= FILE_GAP - 4'd1;
            end else if (file_wait != 4'd0) begin
                file_wait <= file_wait - 4'd1;
            end

            if (op_go && op_last) begin
                last_wait <= LAST_GAP - 2'd1;
            end else if (last_wait != 2'd0) begin
                last_wait <= last_wait - 2'd1;
            end

            case ({solve_go, write_batch_go})
                2'b10: solve_count <= count_up;
                2'b11: solve_count <= count_up_less;
                2'b01: solve_count <= count_less;
                default: solve_count <= solve_count;
            endcase

            urgent <= (urgent || solve_go) && solve_count != 4'd0;

            if (op_go && op_last && op_raw) begin
                diag_busy <= 1'b1;
            end else if (write_diag_go) begin
                diag_busy <= 1'b0;
            end
        end
    end

    // Bank requests

    reg         bank_en [0:2];
    reg         bank_we [0:2];
    reg  [8:0]  bank_addr [0:2];
    reg  [31:0] bank_wdata [0:2];

    always @* begin
        for (b = 0; b < 3; b = b + 1) begin
            bank_en[b] = 1'b0;
            bank_we[b] = 1'b0;
            bank_addr[b] = 9'd0;
            bank_wdata[b] = 32'd0;
            if (op_bank_go && op_bank == b[1:0]) begin
                bank_en[b] = 1'b1;
                bank_addr[b] = op_address;
            end
            if (write_go && write_bank == b[1:0]) begin
                bank_en[b] = 1'b1;
                bank_we[b] = 1'b1;
                bank_addr[b] = write_address;
                bank_wdata[b] = write_data;
            end
            if (fetch_go && fetch_bank == b[1:0]) begin
                bank_en[b] = 1'b1;
                bank_addr[b] = fetch_address;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chol0_en <= 1'b0;
            chol0_we <= 1'b0;
            chol1_en <= 1'b0;
            chol1_we <= 1'b0;
            chol2_en <= 1'b0;
            chol2_we <= 1'b0;
        end else begin
            chol0_en <= bank_en[0];
            chol0_we <= bank_we[0];
            chol1_en <= bank_en[1];
            chol1_we <= bank_we[1];
            chol2_en <= bank_en[2];
            chol2_we <= bank_we[2];
        end
    end

    always @(posedge clk) begin
        chol0_addr <= bank_addr[0];
        chol0_wdata <= bank_wdata[0];
        chol1_addr <= bank_addr[1];
        chol1_wdata <= bank_wdata[1];
        chol2_addr <= bank_addr[2];
        chol2_wdata <= bank_wdata[2];
    end

    // Decision to read data

    localparam OP_BITS = LANES + 28;

    reg  [3:0]         op_valid_stage;
    reg  [OP_BITS-1:0] op_stage [0:3];
    reg  [3:0]         fetch_valid_stage;
    reg  [4:0]         fetch_stage [0:3];

    wire [5:0]         op_file = state == PIVOT ? ZERO_WORD : op_mac ? term : 6'd0;
    wire [OP_BITS-1:0] op_entry = op_go ? {op_mask, op_tag, op_load, op_mac, op_last, op_load & op_read,
                                           op_read ? op_bank : NO_BANK, op_file}
                                        : {OP_BITS{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid_stage <= 4'd0;
            fetch_valid_stage <= 4'd0;
        end else begin
            op_valid_stage <= {op_valid_stage[2:0], op_go};
            fetch_valid_stage <= {fetch_valid_stage[2:0], fetch_go};
        end
    end

    always @(posedge clk) begin
        op_stage[0] <= op_entry;
        op_stage[1] <= op_stage[0];
        op_stage[2] <= op_stage[1];
        op_stage[3] <= op_stage[2];
        fetch_stage[0] <= fetch_go ? {fetch_lane, fetch_bank} : 5'd0;
        fetch_stage[1] <= fetch_stage[0];
        fetch_stage[2] <= fetch_stage[1];
        fetch_stage[3] <= fetch_stage[2];
    end

    // fields masked with the reset valid bit
    wire [OP_BITS-1:0] read_op = op_valid_stage[3] ? op_stage[3] : {OP_BITS{1'b0}};
    // A raw operation is the one whose tag has bit 15 set, so the tag carries the flag.
    wire [LANES-1:0]   read_mask = read_op[OP_BITS-1:28];
    wire [15:0]        read_tag = read_op[27:12];
    wire               read_load = read_op[11];
    wire               read_mac = read_op[10];
    wire               read_last = read_op[9];
    wire               read_raw = read_tag[15];
    wire               read_pivot = read_op[8];
    wire [1:0]         read_bank = read_op[7:6];
    wire [5:0]         read_file = read_op[5:0];

    function automatic [31:0] bank_data;
        input [1:0]  bank;
        input [31:0] data0;
        input [31:0] data1;
        input [31:0] data2;
        begin
            case (bank)
                2'd0: bank_data = data0;
                2'd1: bank_data = data1;
                2'd2: bank_data = data2;
                default: bank_data = 32'd0;
            endcase
        end
    endfunction

    // Lane commands

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lc_valid <= 1'b0;
            lc_last <= 1'b0;
            lw_mask <= {LANES{1'b0}};
        end else begin
            lc_valid <= op_valid_stage[3];
            lc_last <= read_last;
            for (l = 0; l < LANES; l = l + 1) begin
                lw_mask[l] <= fetch_valid_stage[3] && fetch_stage[3][4:2] == l[2:0];
            end
        end
    end

    always @(posedge clk) begin
        lc_mask <= read_mask;
        lc_bus0 <= read_mac ? bank_data(read_bank, chol0_rdata, chol1_rdata, chol2_rdata) : 32'd0;
        lc_addr0 <= read_file;
        lc_shift14 <= read_load;
        lc_neg <= read_mac;
        lc_post <= read_last && !read_raw ? 2'd2 : 2'd0;
        lc_tag <= read_last ? read_tag : 16'd0;
        lw_data <= fetch_valid_stage[3] ? bank_data(fetch_stage[3][1:0], chol0_rdata, chol1_rdata, chol2_rdata) : 32'd0;
    end

    // copies share one register
    assign lc_local = lc_shift14;
    assign lc_load = lc_shift14;
    assign lc_conj_a = lc_neg;

    // Solve pivot

    wire root_load = pivot_age == PIVOT_AGE && zero_follows;
    wire pivot_clk;

    clock_gate u_pivot_gate (
        .clk         (clk),
        .enable      (read_pivot || root_load || finish),
        .test_enable (scan_en),
        .gated_clk   (pivot_clk)
    );

    // reset, since lc_m and lc_e must be zero before the first start
    always @(posedge pivot_clk or negedge rst_n) begin
        if (!rst_n) begin
            lc_m <= 16'd0;
            lc_e <= 5'd0;
        end else if (read_pivot) begin
            lc_m <= chol0_rdata[31:16];
            lc_e <= chol0_rdata[4:0];
        end else if (root_load) begin
            lc_m <= root_m;
            lc_e <= root_e;
        end else begin
            lc_m <= 16'd0;
            lc_e <= 5'd0;
        end
    end

    // Results

    wire active = state != IDLE;
    wire solve0 = active && res0_valid && !res0_tag[15];
    wire solve1 = active && res1_valid && !res1_tag[15];
    wire raw0 = active && res0_valid && res0_tag[15] && res0_lane == res0_tag[14:12];
    wire raw1 = active && res1_valid && res1_tag[15] && res1_lane == res1_tag[14:12];
    wire [14:0] solve_tag = solve0 ? res0_tag[14:0] : res1_tag[14:0];
    wire        clear_zero = state == IDLE && start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw0_mask <= {LANES{1'b0}};
            fw1_mask <= {LANES{1'b0}};
        end else begin
            for (l = 0; l < LANES; l = l + 1) begin
                fw0_mask[l] <= (solve0 && res0_lane == l[2:0]) || clear_zero;
                fw1_mask[l] <= solve1 && res1_lane == l[2:0];
            end
        end
    end

    always @(posedge clk) begin
        fw0_addr <= solve0 ? column_index(res0_tag[11:6], cfg_k) : clear_zero ? ZERO_WORD : 6'd0;
        fw0_data <= solve0 ? res0_data : 32'd0;
        fw1_addr <= solve1 ? column_index(res1_tag[11:6], cfg_k) : 6'd0;
        fw1_data <= solve1 ? res1_data : 32'd0;
    end

    // result holds, even lanes on port 0
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_hold
            localparam [2:0] LANE = g;

            reg  [31:0] value;
            wire        hold_clk;
            wire        arrive = g % 2 == 0 ? solve0 && res0_lane == LANE : solve1 && res1_lane == LANE;

            clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (arrive),
                .test_enable (scan_en),
                .gated_clk   (hold_clk)
            );

            always @(posedge hold_clk) begin
                value <= g % 2 == 0 ? res0_data : res1_data;
            end

            assign hold[g] = write_lane == LANE ? value : 32'd0;
            assign hold_pending[g] = write_lane == LANE && pending[g];
        end
    endgenerate

    // Writer
    // A batch goes back in lane order, which is row order, from the lane, row and
    // column in the tag of its first result.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= {LANES{1'b0}};
            batch_active <= 1'b0;
            write_lane <= 3'd0;
            write_row <= 6'd0;
            batch_column <= 6'd0;
        end else begin
            if (write_batch_go) begin
                write_lane <= write_lane + 3'd1;
                write_row <= next_row(write_row, last_code);
                if (write_lane == top_lane) begin
                    batch_active <= 1'b0;
                end
            end

            if ((solve0 || solve1) && !batch_active) begin
                batch_active <= 1'b1;
                write_lane <= solve_tag[14:12];
                write_row <= solve_tag[5:0];
                batch_column <= solve_tag[11:6];
            end

            for (l = 0; l < LANES; l = l + 1) begin
                if ((solve0 && res0_lane == l[2:0]) || (solve1 && res1_lane == l[2:0])) begin
                    pending[l] <= 1'b1;
                end else if (write_batch_go && write_lane == l[2:0]) begin
                    pending[l] <= 1'b0;
                end
            end
        end
    end

    // Diagonal clamp and rsqrt

    wire [39:0] raw_pivot = raw0 ? res0_raw_i : res1_raw_i;
    wire        pivot_low = raw_pivot[39] || raw_pivot == 40'd0;
    wire        pivot_high = !raw_pivot[39] && raw_pivot[38:31] != 8'd0;
    wire        raw_clk;

    clock_gate u_raw_gate (
        .clk         (clk),
        .enable      (raw0 || raw1),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
    );

    always @(posedge raw_clk) begin
        pivot_x <= pivot_low ? 31'd1 : pivot_high ? 31'h7fffffff : raw_pivot[30:0];
        pivot_row <= raw0 ? res0_tag[11:6] : res1_tag[11:6];
        zero_follows <= raw0 ? res0_tag[5] : res1_tag[5];
    end

    rsqrt u_rsqrt (
        .clk (clk),
        .x   (pivot_x),
        .m   (root_m),
        .e   (root_e)
    );

    // pivot_x holds until the next diagonal, so the root waits at age 7 for its write
    // The clamp flag is registered twice: the compare sits by the lanes and the
    // sequencer's status register on the west side, too far apart for one cycle.
    reg pivot_low_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pivot_age <= 3'd0;
            pivot_low_seen <= 1'b0;
            pivot_clamp <= 1'b0;
        end else begin
            pivot_low_seen <= (raw0 || raw1) && pivot_low;
            pivot_clamp <= pivot_low_seen;
            if (raw0 || raw1) begin
                pivot_age <= 3'd1;
            end else if (write_diag_go) begin
                pivot_age <= 3'd0;
            end else if (pivot_age != 3'd0 && pivot_age != PIVOT_AGE) begin
                pivot_age <= pivot_age + 3'd1;
            end
        end
    end

endmodule
