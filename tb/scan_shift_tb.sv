`timescale 1ps/1fs

module scan_shift_tb;

  // PORTS
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;   // the tester holds every reset released in shift
  logic [1:0]   rx_clk = 2'b00;
  logic [1:0]   rx_rst_n = 2'b11;
  logic [63:0]  rx_data [2] = '{64'h0, 64'h0};
  logic [7:0]   rx_ctrl [2] = '{8'h0, 8'h0};
  logic [1:0]   rx_uncorr = 2'b00;

  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [127:0] out_data;
  wire          out_start;
  wire          out_end;
  wire  [4:0]   out_bytes;
  wire          out_error;
  wire  [15:0]  out_llid;

  logic         cfg_in_valid = 1'b0;
  wire          cfg_in_ready;
  logic [31:0]  cfg_in_data = '0;
  wire          cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  wire  [31:0]  cfg_out_data;

  grayling_mcrs dut (
    .rx0_clk       (rx_clk[0]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx0_data      (rx_data[0]),
    .rx0_ctrl      (rx_ctrl[0]),
    .rx0_uncorr    (rx_uncorr[0]),
    .rx1_clk       (rx_clk[1]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx1_data      (rx_data[1]),
    .rx1_ctrl      (rx_ctrl[1]),
    .rx1_uncorr    (rx_uncorr[1]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_start     (out_start),
    .out_end       (out_end),
    .out_bytes     (out_bytes),
    .out_error     (out_error),
    .out_llid      (out_llid),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLES
  // Written from the netlist and the stitch report: lengths, inversions, the flops' pins
  // and the forces on the ends of the shift-mode false paths.
  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10000.0;
  localparam realtime SAMPLE_LEAD = 100.0;
  localparam int      RUN = 128;
  localparam int      PASS_EDGES = LONGEST + 4 * RUN;
  localparam int      EDGES = 2 * PASS_EDGES;
  localparam int      MIN_OVERLAP = 64;
  localparam int      REPORT_LIMIT = 20;

  int failures = 0;
  int flop_failures = 0;

  // Flop mismatches are printed up to REPORT_LIMIT, chain verdicts always.
  task automatic fail(input string message, input bit per_flop = 1'b0);
    failures++;
    if (per_flop) flop_failures++;
    if (!per_flop || flop_failures <= REPORT_LIMIT) $error("%s (at %0.1f ns)", message, $realtime / 1000.0);
  endtask

  // FUNCTIONAL CLOCKS AND INPUTS
  // The root muxes select scan_clk, so the functional clocks and inputs run freely to
  // show that nothing they drive reaches a chain.
  initial forever #320.0 core_clk = ~core_clk;
  initial forever #1279.85 rx_clk[0] = ~rx_clk[0];
  initial begin
    #517.0;
    forever #1281.13 rx_clk[1] = ~rx_clk[1];
  end

  initial begin
    void'($urandom(7));
    forever begin
      #($urandom_range(900, 100) * 1.0);
      for (int channel = 0; channel < 2; channel++) begin
        rx_data[channel] = {$urandom, $urandom};
        rx_ctrl[channel] = $urandom;
        rx_uncorr[channel] = $urandom_range(1);
      end
      out_ready = $urandom_range(1);
      cfg_in_valid = $urandom_range(1);
      cfg_in_data = $urandom;
      cfg_out_ready = $urandom_range(1);
    end
  end

  // SHIFT PATTERN
  // Each pass shifts a run of zeros, a run of ones, then a PRBS31 sequence, per chain.
  logic [30:0] prbs [CHAINS];
  logic        pattern [CHAINS][EDGES];
  logic        observed [CHAINS][EDGES + 1];

  function automatic logic prbs_next(inout logic [30:0] state);
    logic feedback;
    feedback = state[30] ^ state[27];
    state = {state[29:0], feedback};
    return feedback;
  endfunction

  task automatic build_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h1234567 + 31'(chain * 7919);
      for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
        int offset;
        offset = edge_index % PASS_EDGES;
        if (offset < RUN) pattern[chain][edge_index] = edge_index < PASS_EDGES ? 1'b0 : 1'b1;
        else if (offset < 2 * RUN) pattern[chain][edge_index] = edge_index < PASS_EDGES ? 1'b1 : 1'b0;
        else pattern[chain][edge_index] = prbs_next(prbs[chain]);
      end
    end
  endtask

  // EVERY FLOP LOADS ITS SCAN INPUT
  // Sampled just before each scan_clk edge. A flop's next QN must be the inverse of its
  // scan input, its predecessor's QN or scan_in through the link's inverters, whatever
  // its functional D was. The tables keep each chain in stitch order, so a flop's
  // predecessor is the element below it.
  logic [ELEMENTS-1:0] previous_qn;
  logic [ELEMENTS-1:0] previous_d;
  logic [7:0]          previous_scan_in;
  bit                  have_previous = 1'b0;
  longint              d_differed [2];
  longint              end_d_differed [2];
  bit [ELEMENTS-1:0]   flop_d_differed [2];

  task automatic check_flops(input int pass);
    logic [ELEMENTS-1:0] qn;
    logic [ELEMENTS-1:0] d;
    logic [ELEMENTS-1:0] expected;
    bit   [ELEMENTS-1:0] differed;
    sample_flops(qn, d);
    if (have_previous) begin
      expected = previous_qn << 1;
      for (int chain = 0; chain < CHAINS; chain++) expected[CHAIN_FIRST[chain]] = previous_scan_in[chain];
      expected = ~(expected ^ LINK_INVERT);
      if (qn !== expected) begin
        for (int element = 0; element < ELEMENTS; element++) begin
          if (qn[element] !== expected[element])
            fail($sformatf("chain %0d position %0d (%s): QN %b after the edge, %b expected from its scan input",
                           ELEMENT_CHAIN[element], ELEMENT_POSITION[element], ELEMENT_NAME[element], qn[element],
                           expected[element]), 1'b1);
        end
      end
      // Only bits where both values are known count, since X becomes 0 in a bit vector.
      differed = ~previous_d ^ expected;
      d_differed[pass] += $countones(differed);
      end_d_differed[pass] += $countones(differed & FALSE_PATH_END);
      flop_d_differed[pass] |= differed;
    end
    previous_qn = qn;
    previous_d = d;
    previous_scan_in = scan_in;
    have_previous = 1'b1;
  endtask

  // CHAIN LENGTH AND INVERSION FROM THE OUTPUT
  // The chain's length and inversion are the only delay and polarity under which every
  // sample of scan_out matches the pattern shifted in.
  task automatic judge_chain(input int chain);
    int  first_known;
    int  found;
    int  found_delay;
    int  found_parity;
    bit  aligned;
    int  length;
    length = CHAIN_LENGTH[chain];

    first_known = -1;
    for (int sample = 0; sample <= EDGES && first_known < 0; sample++) begin
      if (!$isunknown(observed[chain][sample])) first_known = sample;
    end
    if (first_known != length)
      fail($sformatf("chain %0d: scan_out is first known after %0d edges, the chain has %0d flops", chain, first_known,
                     length));

    for (int sample = length; sample <= EDGES; sample++) begin
      if ($isunknown(observed[chain][sample])) begin
        fail($sformatf("chain %0d: scan_out is %b after the flush, %0d edges in", chain, observed[chain][sample],
                       sample));
        break;
      end
      if (observed[chain][sample] !== (pattern[chain][sample - length] ^ CHAIN_PARITY[chain])) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d edges, %b expected from %0d flops %s", chain,
                       observed[chain][sample], sample, pattern[chain][sample - length] ^ CHAIN_PARITY[chain], length,
                       CHAIN_PARITY[chain] ? "inverting" : "not inverting"));
        break;
      end
    end

    found = 0;
    found_delay = -1;
    found_parity = -1;
    for (int delay = 1; delay <= EDGES - MIN_OVERLAP; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        aligned = 1'b1;
        for (int sample = delay; sample <= EDGES && aligned; sample++) begin
          if (observed[chain][sample] !== (pattern[chain][sample - delay] ^ parity[0])) aligned = 1'b0;
        end
        if (aligned) begin
          found++;
          found_delay = delay;
          found_parity = parity;
        end
      end
    end
    if (found != 1 || found_delay != length || found_parity != int'(CHAIN_PARITY[chain]))
      fail($sformatf("chain %0d: %0d delay and polarity pairs fit the output (last %0d, %0d), only %0d, %0d expected",
                     chain, found, found_delay, found_parity, length, CHAIN_PARITY[chain]));
    else
      $display("chain %0d: %0d flops, scan_out %s, measured from the output", chain, found_delay,
               found_parity ? "inverted" : "direct");
  endtask

  // SRAMS IDLE
  // In shift mode every SRAM chip enable is held low, so no macro is read or written
  // while the chains shift.
  localparam int SRAMS = 14;
  wire [SRAMS-1:0] sram_enable = {
    dut.\u_descriptors.u_ram0.u_macro .ce_in,
    dut.\u_descriptors.u_ram1.u_macro .ce_in,
    dut.\u_deskew0.u_data_ram.u_macro .ce_in,
    dut.\u_deskew0.u_tag_ram.u_macro .ce_in,
    dut.\u_deskew1.u_data_ram.u_macro .ce_in,
    dut.\u_deskew1.u_tag_ram.u_macro .ce_in,
    dut.\u_store.gen_bank[0].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[1].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[2].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[3].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[4].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[5].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[6].u_bank.u_macro .ce_in,
    dut.\u_store.gen_bank[7].u_bank.u_macro .ce_in
  };
  int sram_edges = 0;
  int sram_active_edges = 0;

  always @(posedge scan_clk) begin
    sram_edges++;
    if (sram_enable !== '0) begin
      if (sram_active_edges == 0) fail($sformatf("SRAM chip enables %b on a shift edge", sram_enable));
      sram_active_edges++;
    end
  end

  // MAIN
  initial begin
    int pass;
    int flops_differed;
    if (CHAINS != $bits(scan_in)) begin
      fail($sformatf("the chain tables have %0d chains, the block has %0d scan inputs", CHAINS, $bits(scan_in)));
      $fatal(1, "SCAN SHIFT FAIL");
    end
    build_pattern();
    $display("shifting %0d edges in two passes through %0d chains of %0d flops", EDGES, CHAINS, ELEMENTS);

    fork
      begin
        #((EDGES + 10) * SHIFT_PERIOD);
        $fatal(1, "SCAN SHIFT FAIL watchdog: the shift did not finish");
      end
    join_none

    for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
      pass = edge_index < PASS_EDGES ? 0 : 1;
      if (edge_index == PASS_EDGES) begin
        force_false_path_ends();
        $display("pass 2: %0d false-path ends on the chains take X on D, %0d off the chains hold X",
                 FALSE_PATH_CHAIN_ENDS, FALSE_PATH_PLAIN_ENDS);
      end
      if (edge_index < EDGES) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_index];
      end
      #(SHIFT_PERIOD / 2 - SAMPLE_LEAD);
      check_flops(pass);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
        if (pass == 1 && $isunknown(scan_out[chain]))
          fail($sformatf("chain %0d: scan_out is %b while the false-path ends are forced", chain, scan_out[chain]),
               1'b1);
      end
      if (edge_index == EDGES) break;
      #(SAMPLE_LEAD);
      scan_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      scan_clk = 1'b0;
    end
    release_false_path_ends();

    for (int chain = 0; chain < CHAINS; chain++) judge_chain(chain);

    for (pass = 0; pass < 2; pass++) begin
      flops_differed = $countones(flop_d_differed[pass]);
      $display("pass %0d: functional D would have loaded another value %0d times, on %0d of %0d flops",
               pass + 1, d_differed[pass], flops_differed, ELEMENTS);
      $display("pass %0d: functional D would have loaded another value %0d times on the false-path ends", pass + 1,
               end_d_differed[pass]);
    end
    if (sram_edges == 0) fail("no shift edge was checked for SRAM chip enables");
    if (sram_active_edges != 0) fail($sformatf("an SRAM chip enable was high on %0d of %0d shift edges", sram_active_edges, sram_edges));
    else $display("SRAM chip enables low on all %0d shift edges", sram_edges);
    if (FALSE_PATH_CHAIN_ENDS == 0)
      $display("no false-path end is on a chain, so pass 2 forces only the %0d ends off the chains",
               FALSE_PATH_PLAIN_ENDS);
    else if (end_d_differed[0] == 0)
      fail("pass 1: the functional D of the false-path ends never differed from the scan input");

    if (failures == 0) $display("SCAN SHIFT PASS");
    else $fatal(1, "SCAN SHIFT FAIL %0d failures, %0d of them flop mismatches", failures, flop_failures);
    $finish;
  end

endmodule
