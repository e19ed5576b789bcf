`timescale 1ps/1fs

module reset_x_tb;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [1:0]   rx_clk = 2'b00;
  logic [1:0]   rx_rst_n = 2'b00;
  logic [63:0]  rx_data [2] = '{64'h0707070707070707, 64'h0707070707070707};
  logic [7:0]   rx_ctrl [2] = '{8'hFF, 8'hFF};
  logic [1:0]   rx_uncorr = 2'b00;

  wire          out_valid;
  logic         out_ready = 1'b1;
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
  logic         cfg_out_ready = 1'b1;
  wire  [31:0]  cfg_out_data;

  wire  [7:0]   scan_out;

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
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  localparam realtime RESET_LENGTH = 62000.0;   // the specification's minimum for every reset
  localparam int      SETTLE_EDGES = 4;         // cfg_in_ready rises within 4 edges of the release
  localparam int      IDLE_CYCLES = 400;
  localparam int      ACCESS_TIMEOUT = 64;
  localparam int      REPORT_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h4D435253;

  int failures = 0;
  int printed [string];

  // Up to REPORT_LIMIT failures of each kind are printed.
  task automatic fail(input string message, input string kind = "access");
    failures++;
    if (!printed.exists(kind)) printed[kind] = 0;
    if (++printed[kind] <= REPORT_LIMIT) $error("%s (at %0.3f ns)", message, $realtime / 1000.0);
  endtask

  // CLOCKS
  // The rx clocks run at the two ends of their tolerance.
  initial forever #320.0 core_clk = ~core_clk;
  initial forever #1279.85 rx_clk[0] = ~rx_clk[0];
  initial begin
    #611.0;
    forever #1280.15 rx_clk[1] = ~rx_clk[1];
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of each core cycle. The data outputs are qualified by their
  // valid, so they are only counted while unknown.
  typedef enum int {CHECK_NONE, CHECK_IN_RESET, CHECK_RUNNING} check_t;

  check_t check = CHECK_NONE;
  int     reset_samples = 0;
  int     samples = 0;
  int     unknown_data = 0;
  int     unknown_scan = 0;

  wire [5:0] control = {out_valid, out_start, out_end, out_error, cfg_in_ready, cfg_out_valid};
  localparam string CONTROL_NAMES = "out_valid out_start out_end out_error cfg_in_ready cfg_out_valid";

  always @(negedge core_clk) begin
    if (check == CHECK_IN_RESET) begin
      reset_samples++;
      if ({out_valid, cfg_in_ready, cfg_out_valid} !== 3'b000)
        fail($sformatf("in core reset out_valid %b cfg_in_ready %b cfg_out_valid %b, all must be 0", out_valid,
                       cfg_in_ready, cfg_out_valid), "in reset");
    end
    if (check == CHECK_RUNNING) begin
      samples++;
      if ($isunknown(control))
        fail($sformatf("control output unknown after reset: {%s} = %b", CONTROL_NAMES, control), "unknown");
      if (out_valid !== 1'b0) fail("out_valid is not 0 with every channel and context disabled", "out_valid");
      if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))
        fail($sformatf("cfg_out_data is %h while valid", cfg_out_data), "response data");
      if ($isunknown({out_data, out_bytes, out_llid}) || (!cfg_out_valid && $isunknown(cfg_out_data))) unknown_data++;
      if ($isunknown(scan_out)) unknown_scan++;
    end
  end

  // CONFIGURATION PORT
  logic [7:0] tag = 8'h00;

  task automatic send_word(input logic [31:0] word);
    int waited;
    @(negedge core_clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("cfg_in_ready not high within %0d cycles for word %08h", ACCESS_TIMEOUT, word));
        break;
      end
    end while (cfg_in_ready !== 1'b1);
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  endtask

  task automatic take_word(output logic [31:0] word);
    int waited;
    waited = 0;
    word = 'x;
    do begin
      @(posedge core_clk);
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no response word within %0d cycles", ACCESS_TIMEOUT));
        return;
      end
    end while (cfg_out_valid !== 1'b1);
    word = cfg_out_data;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] head;
    tag++;
    send_word({1'b0, 7'b0, tag, address});
    take_word(head);
    take_word(data);
    if (head !== {1'b0, 5'b0, 2'b00, tag, address})
      fail($sformatf("read of %03h answered with header %08h, %08h expected", address, head,
                     {1'b0, 5'b0, 2'b00, tag, address}));
    if ($isunknown(data)) fail($sformatf("read of %03h returned %08h", address, data));
    $display("read %03h: header %08h data %08h", address, head, data);
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    int          ready_edges;

    fork
      begin
        #(RESET_LENGTH + 2000 * 640.0);
        $fatal(1, "RESET X FAIL watchdog: the run did not finish");
      end
    join_none

    // All three resets from the start, from an unknown state, with the clocks running.
    // scan_out comes straight from the last flop of each chain, so it shows whether the
    // simulator really started every register unknown.
    #1.0;
    if (scan_out !== 8'bxxxxxxxx)
      fail($sformatf("scan_out is %b at the start, so the registers did not start unknown", scan_out));
    repeat (8) @(posedge core_clk);
    check = CHECK_IN_RESET;
    #(RESET_LENGTH - $realtime);
    core_rst_n = 1'b1;
    rx_rst_n = 2'b11;
    check = CHECK_RUNNING;
    $display("resets released at %0.1f ns", $realtime / 1000.0);

    ready_edges = 0;
    while (cfg_in_ready !== 1'b1 && ready_edges <= SETTLE_EDGES) begin
      @(posedge core_clk);
      ready_edges++;
    end
    if (cfg_in_ready !== 1'b1)
      fail($sformatf("cfg_in_ready not high within %0d core_clk edges of the release", SETTLE_EDGES));

    repeat (IDLE_CYCLES) @(posedge core_clk);
    read_register(16'h000, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h, %08h expected", data, ID_VALUE));
    read_register(16'h005, data);
    read_register(16'h006, data);
    if (data !== 32'd256) fail($sformatf("FREE_BLOCKS reads %0d, 256 expected", data));
    repeat (16) @(posedge core_clk);

    $display("checked out_valid, cfg_in_ready and cfg_out_valid low in %0d core cycles of reset", reset_samples);
    $display("checked {%s} in %0d core cycles from the release: %s", CONTROL_NAMES, samples,
             failures == 0 ? "never X or Z" : "see the errors");
    $display("not judged: data outputs unknown in %0d of %0d cycles, scan_out unknown in %0d", unknown_data, samples,
             unknown_scan);
    if (failures == 0) $display("RESET X PASS");
    else $fatal(1, "RESET X FAIL %0d failures", failures);
    $finish;
  end

endmodule
