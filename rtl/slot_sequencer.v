// Slot schedule, bank hand-over and status
//
// Slots are taken one at a time in bank order. The shadow of the slot's bank is
// presented as cfg_* until the bank is released, and each phase unit is started
// in turn and waited for. In the last pass the symbol output of a pair runs beside
// its regeneration, and the next matched filter waits until it has read the pair.

module slot_sequencer (
    input              clk,
    input              rst_n,

    input      [1:0]   bank_started,
    input      [1:0]   bank_full,
    output reg [1:0]   bank_release,
    input      [187:0] shadow0,
    input      [187:0] shadow1,

    output     [4:0]   cfg_k,
    output     [5:0]   cfg_w,
    output             cfg_two_pass,
    output             cfg_enable,
    output     [4:0]   cfg_sr,
    output     [4:0]   cfg_sy,
    output     [4:0]   cfg_rg,
    output     [15:0]  cfg_noise,
    output     [15:0]  cfg_scramble,
    output     [127:0] cfg_midamble,

    output reg         phase_pair,
    output reg         phase_pass,
    output reg         phase_bank,
    output reg         tail_valid,

    output reg         estimates_start,
    output reg         build_start,
    output reg [1:0]   build_command,
    input              build_done,
    output reg         factor_start,
    input              factor_done,
    output reg         substitution_start,
    input              substitution_done,
    output reg         regeneration_start,
    input              regeneration_done,
    output reg         symbols_start,
    input              symbols_done,

    input              pivot_clamp,
    input              pivot_clamp_clear,
    output reg         status_busy,
    output reg         status_pivot_clamp,
    output reg [15:0]  slots_completed,
    output reg [15:0]  slots_dropped
);

    localparam [1:0] BUILD_ESTIMATES = 2'd0;
    localparam [1:0] BUILD_BAND = 2'd1;
    localparam [1:0] BUILD_MATCHED = 2'd2;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] ESTIMATES = 4'd1;
    localparam [3:0] BAND = 4'd2;
    localparam [3:0] FACTOR = 4'd3;
    localparam [3:0] WAIT_FULL = 4'd4;
    localparam [3:0] LAUNCH = 4'd5;
    localparam [3:0] MATCHED = 4'd6;
    localparam [3:0] SUBSTITUTE = 4'd7;
    localparam [3:0] REGENERATE = 4'd8;
    localparam [3:0] FINISH = 4'd9;

    // slot configuration
    wire [187:0] shadow = phase_bank ? shadow1 : shadow0;

    assign cfg_k = shadow[4:0];
    assign cfg_w = shadow[10:5];
    assign cfg_two_pass = shadow[11];
    assign cfg_enable = shadow[12];
    assign cfg_sr = shadow[17:13];
    assign cfg_sy = shadow[22:18];
    assign cfg_rg = shadow[27:23];
    assign cfg_noise = shadow[43:28];
    assign cfg_scramble = shadow[59:44];
    assign cfg_midamble = shadow[187:60];

    // phase schedule
    (* fsm_encoding = "none" *) reg  [3:0] state;
    reg        symbols_busy;

    wire       last_pass = phase_pass | ~cfg_two_pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            phase_pair <= 1'b0;
            phase_pass <= 1'b0;
            phase_bank <= 1'b0;
            tail_valid <= 1'b0;
            status_busy <= 1'b0;
            bank_release <= 2'b00;
            estimates_start <= 1'b0;
            build_start <= 1'b0;
            build_command <= BUILD_ESTIMATES;
            factor_start <= 1'b0;
            substitution_start <= 1'b0;
            regeneration_start <= 1'b0;
            symbols_start <= 1'b0;
            symbols_busy <= 1'b0;
            slots_completed <= 16'd0;
            slots_dropped <= 16'd0;
        end else begin
            estimates_start <= 1'b0;
            build_start <= 1'b0;
            factor_start <= 1'b0;
            substitution_start <= 1'b0;
            regeneration_start <= 1'b0;
            symbols_start <= 1'b0;
            bank_release <= 2'b00;

            if (symbols_start) begin
                symbols_busy <= 1'b1;
            end else if (symbols_done) begin
                symbols_busy <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (bank_started[phase_bank]) begin
                        state <= ESTIMATES;
                        status_busy <= 1'b1;
                        phase_pair <= 1'b0;
                        phase_pass <= 1'b0;
                        estimates_start <= 1'b1;
                        build_start <= 1'b1;
                        build_command <= BUILD_ESTIMATES;
                    end
                end

                ESTIMATES: begin
                    if (build_done) begin
                        if (cfg_enable) begin
                            state <= BAND;
                            build_start <= 1'b1;
                            build_command <= BUILD_BAND;
                        end else begin
                            state <= WAIT_FULL;
                        end
                    end
                end

                BAND: begin
                    if (build_done) begin
                        state <= FACTOR;
                        factor_start <= 1'b1;
                    end
                end

                FACTOR: begin
                    if (factor_done) begin
                        state <= WAIT_FULL;
                    end
                end

                // A dropped slot still waits for its last chip, so that its bank is
                // released only once the front end has left it.
                WAIT_FULL: begin
                    if (bank_full[phase_bank]) begin
                        if (cfg_enable) begin
                            state <= LAUNCH;
                        end else begin
                            state <= IDLE;
                            status_busy <= 1'b0;
                            tail_valid <= 1'b0;
                            bank_release <= {phase_bank, ~phase_bank};
                            phase_bank <= ~phase_bank;
                            slots_dropped <= slots_dropped + 16'd1;
                        end
                    end
                end

                LAUNCH: begin
                    if (!symbols_busy) begin
                        state <= MATCHED;
                        build_start <= 1'b1;
                        build_command <= BUILD_MATCHED;
                    end
                end

                MATCHED: begin
                    if (build_done) begin
                        state <= SUBSTITUTE;
                        substitution_start <= 1'b1;
                    end
                end

                SUBSTITUTE: begin
                    if (substitution_done) begin
                        state <= REGENERATE;
                        regeneration_start <= 1'b1;
                        symbols_start <= last_pass;
                    end
                end

                REGENERATE: begin
                    if (regeneration_done) begin
                        if (!phase_pair) begin
                            state <= LAUNCH;
                            phase_pair <= 1'b1;
                        end else if (!last_pass) begin
                            state <= LAUNCH;
                            phase_pair <= 1'b0;
                            phase_pass <= 1'b1;
                        end else begin
                            state <= FINISH;
                        end
                    end
                end

                FINISH: begin
                    if (!symbols_busy) begin
                        state <= IDLE;
                        status_busy <= 1'b0;
                        tail_valid <= 1'b1;
                        bank_release <= {phase_bank, ~phase_bank};
                        phase_bank <= ~phase_bank;
                        slots_completed <= slots_completed + 16'd1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // pivot clamp
    // The clear pulse lasts a whole cfg_clk period, so only its first cycle clears.
    // A clamp that landed on the register write's own edge survives that clear.
    reg clear_seen;
    reg clamp_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
            clamp_seen <= 1'b0;
            status_pivot_clamp <= 1'b0;
        end else begin
            clear_seen <= pivot_clamp_clear;
            clamp_seen <= pivot_clamp;
            if (pivot_clamp) begin
                status_pivot_clamp <= 1'b1;
            end else if (pivot_clamp_clear & ~clear_seen & ~clamp_seen) begin
                status_pivot_clamp <= 1'b0;
            end
        end
    end

endmodule
