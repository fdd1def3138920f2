// Soft-symbol rounding and output queue
//
// A pair's d words are read from the vector bank in output order, field 1 then
// field 2, whenever the regenerator leaves the bank free. Each word is rounded
// to 8-bit I and Q and queued for the sym stream. A read is only issued when the
// queue has room for it, so the queue never overflows while sym_ready is low.

module symbol_output (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              start,
    output reg         done,

    input      [4:0]   cfg_k,

    input              vec_grant,
    output             vec_en,
    output     [8:0]   vec_addr,
    input      [31:0]  vec_rdata,

    output             sym_valid,
    input              sym_ready,
    output     [15:0]  sym_data,
    output     [3:0]   sym_code
);

    localparam [2:0] DEPTH = 3'd4;

    // read sequence
    reg        reading;
    reg        field;
    reg  [3:0] row;
    reg  [3:0] code;
    reg  [2:0] credit;
    reg  [2:0] read_valid;
    reg  [11:0] read_code;

    wire       code_last = {1'b0, code} == cfg_k - 5'd1;
    wire       row_last = row == 4'd10;
    wire       issue = reading & vec_grant & (credit != 3'd0);
    wire [8:0] word = (field ? 9'd176 : 9'd0) + {1'b0, row, code};

    assign vec_en = issue;
    assign vec_addr = word & {9{issue}};

    // queue
    wire [19:0] entry [0:3];
    reg  [1:0]  head;
    reg  [1:0]  tail;
    reg  [2:0]  count;

    wire        push = read_valid[2];
    wire        pop = sym_valid & sym_ready;

    assign sym_valid = count != 3'd0;
    assign sym_data = entry[head][15:0];
    assign sym_code = entry[head][19:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            field <= 1'b0;
            row <= 4'd0;
            code <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= issue & field & row_last & code_last;
            if (start) begin
                reading <= 1'b1;
                field <= 1'b0;
                row <= 4'd0;
                code <= 4'd0;
            end else if (issue) begin
                code <= code_last ? 4'd0 : code + 4'd1;
                if (code_last) begin
                    row <= row_last ? 4'd0 : row + 4'd1;
                    if (row_last) begin
                        field <= 1'b1;
                        reading <= ~field;
                    end
                end
            end
        end
    end

    // Credits count free queue entries minus reads in flight.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= DEPTH;
            read_valid <= 3'd0;
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
        end else begin
            credit <= credit - {2'd0, issue} + {2'd0, pop};
            read_valid <= {read_valid[1:0], issue};
            if (pop) begin
                head <= head + 2'd1;
            end
            if (push) begin
                tail <= tail + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    always @(posedge clk) begin
        read_code <= {read_code[7:0], code};
    end

    // rounding to 8 bits
    function automatic [7:0] round8;
        input [15:0] value;
        reg   [12:0] scaled;
        begin
            scaled = ({value[15], value[15:4]} + {12'd0, value[3]});
            if (scaled[12:7] == 6'b000000 || scaled[12:7] == 6'b111111) begin
                round8 = scaled[7:0];
            end else begin
                round8 = scaled[12] ? 8'h80 : 8'h7f;
            end
        end
    endfunction

    wire [19:0] symbol = {read_code[11:8], round8(vec_rdata[31:16]), round8(vec_rdata[15:0])};

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_entry
            wire        entry_clk;
            reg  [19:0] stored;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push & (tail == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= symbol;
            end

            assign entry[index] = stored;
        end
    endgenerate

endmodule
