// Scan capture testbench: routed netlist against the synthesized netlist
`timescale 1ns/1ps

// The macros stay deselected through shift and are never read, so their
// outputs are unknown in capture and these models drive X.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
  assign dout0 = 'x;
  assign dout1 = 'x;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1
);
  assign dout0 = 'x;
  assign dout1 = 'x;
endmodule

// Reference flops hold their state in a variable that the testbench can load.
// An unknown clock edge leaves them unknown unless D equals the state.
module capture_reference_dfxtp (output Q, input CLK, input D);
  logic state;
  assign Q = state;
  always @(posedge CLK) state <= #1 (CLK === 1'b1 || D === state) ? D : 1'bx;
endmodule

module capture_reference_dfrtp (output Q, input CLK, input D, input RESET_B);
  logic state;
  assign Q = state;
  always @(posedge CLK or negedge RESET_B)
    if (RESET_B !== 1'b1) state <= #1 RESET_B === 1'b0 ? 1'b0 : 1'bx;
    else state <= #1 (CLK === 1'b1 || D === state) ? D : 1'bx;
endmodule

module capture_reference_dfstp (output Q, input CLK, input D, input SET_B);
  logic state;
  assign Q = state;
  always @(posedge CLK or negedge SET_B)
    if (SET_B !== 1'b1) state <= #1 SET_B === 1'b0 ? 1'b1 : 1'bx;
    else state <= #1 (CLK === 1'b1 || D === state) ? D : 1'bx;
endmodule

module capture_reference_edfxtp (output Q, input CLK, input D, input DE);
  logic state;
  logic next;
  assign Q = state;
  always @(posedge CLK) begin
    next = DE === 1'b1 ? D : DE === 1'b0 ? state : D === state ? state : 1'bx;
    state <= #1 (CLK === 1'b1 || next === state) ? next : 1'bx;
  end
endmodule

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int OUTPUTS = 64;
  // The nine macro read registers are the only flops that the macros feed.
  localparam int MAX_MASKED = 9 * 32;
  localparam int MAX_REPORTED = 20;

  logic core_clk = 0;
  logic reference_clk = 0;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  logic samp_valid;
  logic [15:0] samp_data;
  logic chest_valid;
  logic [23:0] chest_data;
  logic sym_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;

  wire [OUTPUTS-1:0] dut_out;
  wire [OUTPUTS-1:0] reference_out;

`define CAPTURE_INPUTS \
    .core_rst_n(1'b1), .cfg_rst_n(1'b1), .test_mode(1'b1), \
    .samp_valid(samp_valid), .samp_data(samp_data), .chest_valid(chest_valid), .chest_data(chest_data), \
    .sym_ready(sym_ready), .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), \
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid), \
    .s_axil_bready(s_axil_bready), .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid), \
    .s_axil_rready(s_axil_rready)

`define CAPTURE_OUTPUTS(bits) \
    .samp_ready(bits[0]), .chest_ready(bits[1]), .sym_valid(bits[2]), .sym_data(bits[18:3]), \
    .sym_code(bits[22:19]), .s_axil_awready(bits[23]), .s_axil_wready(bits[24]), .s_axil_bresp(bits[26:25]), \
    .s_axil_bvalid(bits[27]), .s_axil_arready(bits[28]), .s_axil_rdata(bits[60:29]), \
    .s_axil_rresp(bits[62:61]), .s_axil_rvalid(bits[63])

  joint_detector dut (
    `CAPTURE_INPUTS, `CAPTURE_OUTPUTS(dut_out),
    .core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .cfg_clk_out()
  );

  joint_detector_reference reference (
    `CAPTURE_INPUTS, `CAPTURE_OUTPUTS(reference_out),
    .core_clk(reference_clk), .scan_en(1'b0), .scan_in(8'd0), .scan_out(), .cfg_clk_out()
  );

  `include "capture_sizes.svh"

  logic loaded [FLOPS];
  logic held [FLOPS];
  logic expected [FLOPS];
  logic unloaded [FLOPS];

  `include "capture_access.svh"
  // hold_logic and release_logic: the logic nets that no flop sees while
  // scan_en is high, held at X through shift (see scan_capture_setup.py)
  `include "capture_quiet.svh"
  int length [CHAINS];
  int start [CHAINS];
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    int seed;
    int longest;
    int wrong_loads;
    int masked;
    int mismatched;
    int changed;
    int output_masked;
    int output_mismatched;
    int chain_masked [CHAINS];
    int chain_mismatched [CHAINS];
    logic [OUTPUTS-1:0] expected_out;
    logic [OUTPUTS-1:0] seen_out;
    string changes;
    int file;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_length(c);
      start[c] = c == 0 ? 0 : start[c - 1] + length[c - 1];
      if (length[c] > longest) longest = length[c];
    end

    // pattern and primary inputs
    for (int i = 0; i < FLOPS; i++) loaded[i] = next_random() >> 16;
    // A one in the toggle register opens the cfg_clk gates, so that the
    // cfg_clk flops capture on the same edge as the core_clk flops.
    loaded[TOGGLE] = 1'b1;
    {samp_valid, chest_valid, sym_ready, s_axil_awvalid, s_axil_wvalid, s_axil_bready,
     s_axil_arvalid, s_axil_rready, s_axil_wstrb, s_axil_awaddr, s_axil_araddr} = {next_random(), next_random()};
    samp_data = next_random();
    chest_data = next_random();
    s_axil_wdata = next_random();

    // reference capture alone, from which the mutant is made
    if ($value$plusargs("changes=%s", changes)) begin
      load_reference();
      #10 reference_clk = 1;
      #5 read_reference();
      file = $fopen(changes, "w");
      for (int i = 0; i < FLOPS; i++) $fdisplay(file, "%0d %b %b", i, loaded[i], expected[i]);
      $fclose(file);
      $display("REFERENCE WRITTEN");
      $finish;
    end

    // shift in, with the functional logic held
    hold_logic();
    for (int t = 0; t < longest; t++) begin
      #10;
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        position = longest - 1 - t;
        scan_in[c] = position < length[c] ? loaded[start[c] + position] : 1'b0;
      end
      #10 core_clk = 1;
      #20 core_clk = 0;
    end
    #5;
    read_loaded();
    wrong_loads = 0;
    for (int i = 0; i < FLOPS; i++)
      if (held[i] !== loaded[i]) begin
        if (wrong_loads < MAX_REPORTED) $display("- load %0d loaded %b held %b", i, loaded[i], held[i]);
        wrong_loads++;
      end

    // capture, with the logic free and settled on the loaded state
    release_logic();
    load_reference();
    scan_en = 0;
    #10;
    expected_out = reference_out;
    seen_out = dut_out;
    #5 core_clk = 1;
    reference_clk = 1;
    #5 read_reference();
    #15 core_clk = 0;
    reference_clk = 0;
    #1 scan_en = 1;

    // shift out, with the logic held again
    hold_logic();
    for (int k = 0; k < longest; k++) begin
      #10;
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        position = length[c] - 1 - k;
        if (position >= 0) unloaded[start[c] + position] = scan_out[c];
      end
      scan_in = 0;
      #10 core_clk = 1;
      #20 core_clk = 0;
    end

    // compare
    masked = 0;
    mismatched = 0;
    changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_masked[c] = 0;
      chain_mismatched[c] = 0;
      for (int i = start[c]; i < start[c] + length[c]; i++) begin
        if ($isunknown(expected[i])) chain_masked[c]++;
        else if (unloaded[i] !== expected[i]) begin
          if (mismatched < MAX_REPORTED)
            $display("- mismatch %0d loaded %b expected %b seen %b", i, loaded[i], expected[i], unloaded[i]);
          chain_mismatched[c]++;
          mismatched++;
        end
        if (!$isunknown(expected[i]) && expected[i] !== loaded[i]) changed++;
      end
      masked += chain_masked[c];
    end
    output_masked = 0;
    output_mismatched = 0;
    for (int b = 0; b < OUTPUTS; b++)
      if ($isunknown(expected_out[b])) output_masked++;
      else if (seen_out[b] !== expected_out[b]) output_mismatched++;

    $display("chain  flops  masked  mismatched");
    for (int c = 0; c < CHAINS; c++)
      $display("%5d  %5d  %6d  %10d", c, length[c], chain_masked[c], chain_mismatched[c]);
    $display("total  %5d  %6d  %10d", FLOPS, masked, mismatched);
    $display("seed %0d, %0d flops changed by the capture, %0d held a wrong value after shift-in",
             seed, changed, wrong_loads);
    $display("outputs before capture: %0d bits, %0d masked, %0d mismatched",
             OUTPUTS, output_masked, output_mismatched);
    if (masked > MAX_MASKED) $display("more than %0d flops masked", MAX_MASKED);
    if (wrong_loads == 0 && mismatched == 0 && output_mismatched == 0 && masked <= MAX_MASKED)
      $display("CAPTURE PASS");
    else
      $display("CAPTURE FAIL");
    $finish;
  end

endmodule
