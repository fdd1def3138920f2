// Configuration and status registers on cfg_clk.
// Writes come from the AXI slave on its handshake edge and reads are decoded
// combinationally for its read register. STATUS and SLOTS live in the core
// domain and are read directly, and PIVOT_CLAMP is cleared there by a pulse.
// While a synchronized reset is asserted, the outputs that the other domain
// captures are forced to their reset values, so that a capture in the cycle
// after the assertion never sees a register part way through its clear.
module register_file (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,
    input  wire         scan_en,

    input  wire         write_valid,
    input  wire [9:0]   write_address,
    input  wire [31:0]  write_data,
    input  wire [3:0]   write_strobe,
    output wire         write_error,
    input  wire [9:0]   read_address,
    output reg  [31:0]  read_data,
    output wire         read_error,

    input  wire         status_busy,
    input  wire         status_tail_valid,
    input  wire         status_pivot_clamp,
    input  wire [15:0]  slots_completed,
    input  wire [15:0]  slots_dropped,
    output wire         pivot_clamp_clear,

    output wire [4:0]   reg_k,
    output wire [5:0]   reg_w,
    output wire         reg_two_pass,
    output wire         reg_enable,
    output wire [4:0]   reg_sr,
    output wire [4:0]   reg_sy,
    output wire [4:0]   reg_rg,
    output wire [15:0]  reg_noise,
    output wire [15:0]  reg_scramble,
    output wire [127:0] reg_midamble
);

    localparam [9:0] ADDR_ID = 10'd0;
    localparam [9:0] ADDR_CTRL = 10'd1;
    localparam [9:0] ADDR_SIZE = 10'd2;
    localparam [9:0] ADDR_SHIFT = 10'd3;
    localparam [9:0] ADDR_NOISE = 10'd4;
    localparam [9:0] ADDR_SCRAMBLE = 10'd5;
    localparam [9:0] ADDR_MIDAMBLE0 = 10'd6;
    localparam [9:0] ADDR_MIDAMBLE1 = 10'd7;
    localparam [9:0] ADDR_MIDAMBLE2 = 10'd8;
    localparam [9:0] ADDR_MIDAMBLE3 = 10'd9;
    localparam [9:0] ADDR_STATUS = 10'd10;
    localparam [9:0] ADDR_SLOTS = 10'd11;

    localparam [31:0] ID_VALUE = 32'h4A44_0100;

    // reset values
    localparam [4:0]  RESET_K = 5'd16;
    localparam [5:0]  RESET_W = 6'd32;
    localparam [4:0]  RESET_SR = 5'd13;
    localparam [4:0]  RESET_SY = 5'd13;
    localparam [4:0]  RESET_RG = 5'd7;
    localparam [15:0] RESET_NOISE = 16'd64;

    // write decode
    wire write_ctrl = write_valid & (write_address == ADDR_CTRL);
    wire write_size = write_valid & (write_address == ADDR_SIZE);
    wire write_shift = write_valid & (write_address == ADDR_SHIFT);
    wire write_noise = write_valid & (write_address == ADDR_NOISE);
    wire write_scramble = write_valid & (write_address == ADDR_SCRAMBLE);
    wire write_status = write_valid & (write_address == ADDR_STATUS);

    // field legality
    wire [4:0] new_k = write_data[4:0];
    wire [5:0] new_w = write_data[13:8];
    wire       k_legal = (new_k != 5'd0) & (new_k <= 5'd16);
    wire       w_legal = (new_w != 6'd0) & (new_w <= 6'd32);
    wire       size_illegal = (write_strobe[0] & ~k_legal) | (write_strobe[1] & ~w_legal);

    // A write response is SLVERR for read-only and unmapped addresses and for an
    // illegal field, checked only in the bytes that are written.
    reg write_mapped;

    always @(*) begin
        case (write_address)
            ADDR_CTRL,
            ADDR_SIZE,
            ADDR_SHIFT,
            ADDR_NOISE,
            ADDR_SCRAMBLE,
            ADDR_MIDAMBLE0,
            ADDR_MIDAMBLE1,
            ADDR_MIDAMBLE2,
            ADDR_MIDAMBLE3,
            ADDR_STATUS: write_mapped = 1'b1;
            default: write_mapped = 1'b0;
        endcase
    end

    assign write_error = ~write_mapped | ((write_address == ADDR_SIZE) & size_illegal);

    // narrow registers
    reg        enable_value;
    reg        two_pass_value;
    reg [4:0]  k_value;
    reg [5:0]  w_value;
    reg [4:0]  sr_value;
    reg [4:0]  sy_value;
    reg [4:0]  rg_value;
    reg [15:0] noise_value;
    reg [15:0] scramble_value;
    reg        clear_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_value <= 1'b1;
            two_pass_value <= 1'b0;
            k_value <= RESET_K;
            w_value <= RESET_W;
            sr_value <= RESET_SR;
            sy_value <= RESET_SY;
            rg_value <= RESET_RG;
            noise_value <= RESET_NOISE;
            scramble_value <= 16'd0;
            clear_request <= 1'b0;
        end else begin
            if (write_ctrl & write_strobe[0]) begin
                enable_value <= write_data[0];
                two_pass_value <= write_data[1];
            end
            if (write_size & write_strobe[0] & k_legal) begin
                k_value <= new_k;
            end
            if (write_size & write_strobe[1] & w_legal) begin
                w_value <= new_w;
            end
            if (write_shift & write_strobe[0]) begin
                sr_value <= write_data[4:0];
            end
            if (write_shift & write_strobe[1]) begin
                sy_value <= write_data[12:8];
            end
            if (write_shift & write_strobe[2]) begin
                rg_value <= write_data[20:16];
            end
            if (write_noise & write_strobe[0]) begin
                noise_value[7:0] <= write_data[7:0];
            end
            if (write_noise & write_strobe[1]) begin
                noise_value[15:8] <= write_data[15:8];
            end
            if (write_scramble & write_strobe[0]) begin
                scramble_value[7:0] <= write_data[7:0];
            end
            if (write_scramble & write_strobe[1]) begin
                scramble_value[15:8] <= write_data[15:8];
            end
            // The clear lasts a whole cfg_clk period, two core_clk cycles, and the
            // sequencer acts on its first cycle only.
            clear_request <= write_status & write_strobe[0] & write_data[2];
        end
    end

    // midamble, one gate per byte
    wire [127:0] midamble_value;
    genvar       byte_index;

    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_midamble
            wire       byte_clk;
            reg  [7:0] value;
            wire       byte_write = write_valid
                                  & (write_address == ADDR_MIDAMBLE0 + byte_index / 4)
                                  & write_strobe[byte_index % 4];

            clock_gate u_gate (
                .clk         (clk),
                .enable      (byte_write),
                .test_enable (scan_en),
                .gated_clk   (byte_clk)
            );

            always @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= write_data[8 * (byte_index % 4) +: 8];
                end
            end

            assign midamble_value[8 * byte_index +: 8] = value;
        end
    endgenerate

    // outputs to the core domain
    // The shadows and the sequencer capture these on core_clk with no reset of
    // their own. The clear arcs are not timed, so the synchronized reset selects
    // the reset values directly for the whole cycle after its assertion.
    assign reg_enable = enable_value | ~rst_n;
    assign reg_two_pass = two_pass_value & rst_n;
    assign reg_k = rst_n ? k_value : RESET_K;
    assign reg_w = rst_n ? w_value : RESET_W;
    assign reg_sr = rst_n ? sr_value : RESET_SR;
    assign reg_sy = rst_n ? sy_value : RESET_SY;
    assign reg_rg = rst_n ? rg_value : RESET_RG;
    assign reg_noise = rst_n ? noise_value : RESET_NOISE;
    assign reg_scramble = scramble_value & {16{rst_n}};
    assign reg_midamble = midamble_value & {128{rst_n}};
    assign pivot_clamp_clear = clear_request & rst_n;

    // status from the core domain, zero while core_rst_n is asserted
    wire [2:0]  status_value = {status_pivot_clamp, status_tail_valid, status_busy} & {3{core_rst_n}};
    wire [31:0] slots_value = {slots_dropped, slots_completed} & {32{core_rst_n}};

    // read decode
    reg read_mapped;

    always @(*) begin
        read_mapped = 1'b1;
        case (read_address)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_CTRL: read_data = {30'd0, two_pass_value, enable_value};
            ADDR_SIZE: read_data = {18'd0, w_value, 3'd0, k_value};
            ADDR_SHIFT: read_data = {11'd0, rg_value, 3'd0, sy_value, 3'd0, sr_value};
            ADDR_NOISE: read_data = {16'd0, noise_value};
            ADDR_SCRAMBLE: read_data = {16'd0, scramble_value};
            ADDR_MIDAMBLE0: read_data = midamble_value[31:0];
            ADDR_MIDAMBLE1: read_data = midamble_value[63:32];
            ADDR_MIDAMBLE2: read_data = midamble_value[95:64];
            ADDR_MIDAMBLE3: read_data = midamble_value[127:96];
            ADDR_STATUS: read_data = {29'd0, status_value};
            ADDR_SLOTS: read_data = slots_value;
            default: begin
                read_data = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    assign read_error = ~read_mapped;

endmodule
