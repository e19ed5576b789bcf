`timescale 1ps/1fs

module grayling_mcrs_directed_tb;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [1:0]   rx_clk = 2'b00;
  logic [1:0]   rx_rst_n = 2'b00;
  logic [63:0]  rx_data [2];
  logic [7:0]   rx_ctrl [2];
  logic [1:0]   rx_uncorr = 2'b00;

  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_start;
  logic         out_end;
  logic [4:0]   out_bytes;
  logic         out_error;
  logic [15:0]  out_llid;

  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [31:0]  cfg_out_data;

  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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

  localparam logic [31:0] ID_VALUE = 32'h4D435253;
  localparam logic [31:0] REVISION_VALUE = 32'h00000300;
  localparam int          ID = 'h000;
  localparam int          CONTROL = 'h001;
  localparam int          STATUS = 'h005;
  localparam int          FREE_BLOCKS = 'h006;
  localparam int          HIGH_WATER = 'h007;
  localparam int          REVISION = 'h00E;
  localparam int          CTX_TAG = 'h100;
  localparam int          CTX_CONTROL = 'h140;
  localparam logic [15:0] FRAME_LLID = 16'h0200;
  localparam int          BLOCKS = 256;
  localparam int          ACCESS_TIMEOUT = 400;
  localparam int          EPAM_PERIOD = 1024;         // EPAM_PERIOD reset value
  localparam logic [15:0] FIRST_SEQUENCE = 16'h0C00;
  localparam logic [63:0] IDLE_DATA = 64'h0707070707070707;
  localparam longint      RESET_PS = 62000;           // minimum reset length
  localparam longint      WATCHDOG_PS = 30000000;

  // RUN SETUP
  string   test_name;
  string   traffic = "idle";
  int      seed = 1;
  realtime core_period = 640.0;
  longint  rx_period_fs [2] = '{2559900, 2560100};
  longint  rx_phase_fs [2];
  int      failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime / 1000.0);
  endtask

  // CORE CLOCK
  // The clock is held low from a falling edge while clock_held is set.
  bit clock_held = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns * 1000.0;
    forever begin
      #(core_period / 2.0);
      if (core_clk || !clock_held) core_clk = ~core_clk;
    end
  end

  // RECEIVE CHANNELS
  // Idles, or idles with an EPAM every EPAM_PERIOD quanta at the same quantum index on both
  // channels. Each quantum is driven 1.15 ns after the rx edge that launches it.
  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] result;
    result = crc ^ value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = result[7] ? ((result << 1) ^ 8'h07) : (result << 1);
    end
    return result;
  endfunction

  function automatic logic [63:0] epam_word(input logic [15:0] sequence_number);
    logic [7:0] check;
    check = crc8(crc8(8'h00, sequence_number[7:0]), sequence_number[15:8]);
    return {32'h0, check, sequence_number, 8'h9C};
  endfunction

  logic [71:0] envelope_quanta [longint];    // channel 0, {ctrl, data} by quantum index
  longint      rx_index [2] = '{0, 0};

  task automatic rx_channel(input int channel);
    longint index = 0;
    longint high = rx_period_fs[channel] / 2;
    rx_data[channel] = IDLE_DATA;
    rx_ctrl[channel] = 8'hFF;
    #(rx_phase_fs[channel] * 1.0fs);
    forever begin
      rx_clk[channel] = 1'b1;
      rx_index[channel] = index;
      #(1150.0);
      if (channel == 0 && envelope_quanta.exists(index)) begin
        {rx_ctrl[channel], rx_data[channel]} = envelope_quanta[index];
        envelope_quanta.delete(index);
      end else if (traffic == "epam" && index % EPAM_PERIOD == 0) begin
        rx_data[channel] = epam_word(FIRST_SEQUENCE + 16'(index / EPAM_PERIOD));
        rx_ctrl[channel] = 8'h01;
      end else begin
        rx_data[channel] = IDLE_DATA;
        rx_ctrl[channel] = 8'hFF;
      end
      #((high * 1.0fs) - 1150.0);
      rx_clk[channel] = 1'b0;
      #((rx_period_fs[channel] - high) * 1.0fs);
      index++;
    end
  endtask

  // ENVELOPES
  // One envelope on channel 0 holds whole frames, each opened by /S/ in lane 0 with preamble and
  // SFD, and closed by /T/. Byte k of frame f is f * 37 + k.
  function automatic logic [63:0] header_word(input logic [15:0] llid, input logic [15:0] position,
                                              input logic [15:0] length);
    logic [47:0] fields = {length, position, llid};
    logic [7:0]  check = 8'h00;
    for (int lane = 0; lane < 6; lane++) check = crc8(check, fields[8*lane +: 8]);
    return {check, fields, 8'h5C};
  endfunction

  int expected_frame [$];                   // frame numbers in the order sent
  int expected_length [$];

  function automatic logic [7:0] frame_byte(input int frame, input int index);
    return 8'(frame * 37 + index);
  endfunction

  task automatic send_envelope(input logic [15:0] llid, input int first_frame, input int lengths [$],
                               output longint last_index);
    logic [71:0] payload [$];
    logic [63:0] data;
    logic [7:0]  ctrl;
    longint      start;
    int          sent;
    foreach (lengths[f]) begin
      payload.push_back({8'h01, 8'hD5, {6{8'h55}}, 8'hFB});
      sent = 0;
      while (sent <= lengths[f]) begin
        ctrl = 8'h00;
        for (int lane = 0; lane < 8; lane++) begin
          if (sent + lane < lengths[f]) data[8*lane +: 8] = frame_byte(first_frame + f, sent + lane);
          else if (sent + lane == lengths[f]) begin
            data[8*lane +: 8] = 8'hFD;
            ctrl[lane] = 1'b1;
          end else begin
            data[8*lane +: 8] = 8'h07;
            ctrl[lane] = 1'b1;
          end
        end
        payload.push_back({ctrl, data});
        sent += 8;
      end
      expected_frame.push_back(first_frame + f);
      expected_length.push_back(lengths[f]);
    end

    // Away from the EPAMs, and far enough ahead of the channel
    start = rx_index[0] + 32;
    while (start % EPAM_PERIOD < 16 || start % EPAM_PERIOD + payload.size() + 16 > EPAM_PERIOD) start++;
    envelope_quanta[start] = {8'h01, header_word(llid, 16'(start % EPAM_PERIOD), 16'(payload.size()))};
    foreach (payload[k]) envelope_quanta[start + 1 + k] = payload[k];
    last_index = start + payload.size();
  endtask

  // OUTPUT STREAM
  // out_ready follows stream_held at the next edge, so it never changes at an edge.
  bit stream_held = 1'b0;
  int frames_out = 0;
  int bytes_in_frame = 0;
  bit in_frame = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) in_frame = 1'b0;
    else if (out_valid && out_ready) take_word();
    out_ready <= !stream_held;
  end

  task automatic take_word();
    int frame;
    if (expected_frame.size() == 0) begin
      fail("output word with no frame expected");
      return;
    end
    frame = expected_frame[0];
    if (out_start == in_frame) fail($sformatf("out_start %0d on frame %0d, word at byte %0d", out_start, frame,
                                              bytes_in_frame));
    if (!in_frame) bytes_in_frame = 0;
    in_frame = !out_end;
    if (out_llid != FRAME_LLID || out_error) fail($sformatf("frame %0d leaves with LLID %04h, error %0d", frame,
                                                            out_llid, out_error));
    for (int k = 0; k < int'(out_bytes) && k < 16; k++) begin
      if (out_data[8*k +: 8] != frame_byte(frame, bytes_in_frame + k))
        fail($sformatf("frame %0d byte %0d is %02h, expected %02h", frame, bytes_in_frame + k, out_data[8*k +: 8],
                       frame_byte(frame, bytes_in_frame + k)));
    end
    bytes_in_frame += int'(out_bytes);
    if (out_end) begin
      if (bytes_in_frame != expected_length[0])
        fail($sformatf("frame %0d leaves with %0d bytes, sent %0d", frame, bytes_in_frame, expected_length[0]));
      void'(expected_frame.pop_front());
      void'(expected_length.pop_front());
      frames_out++;
    end
  endtask

  // CONFIGURATION PORT
  // Requests are queued as words and driven from clocked blocks, so a second request follows
  // the last word of the first at once, without waiting for its response.
  typedef struct {
    bit          write;
    int          address;
    logic [31:0] value;
    int          status;
    bit          check_data;
    logic [31:0] expected;
    string       name;
    logic [7:0]  tag;
  } access_t;

  logic [31:0] request [$];
  logic [31:0] response [$];
  access_t     unanswered [$];
  int          cfg_tag = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && cfg_out_valid && cfg_out_ready) response.push_back(cfg_out_data);
    if (core_rst_n && cfg_in_valid && cfg_in_ready && request.size() > 0) void'(request.pop_front());
    cfg_in_valid <= request.size() > 0;
    cfg_in_data <= request.size() > 0 ? request[0] : 32'h0;
  end

  task automatic send(input bit write, input int address, input logic [31:0] value, input int status,
                      input bit check_data, input logic [31:0] expected, input string name);
    access_t access;
    cfg_tag = (cfg_tag + 1) % 256;
    access.write = write;
    access.address = address;
    access.value = value;
    access.status = status;
    access.check_data = check_data;
    access.expected = expected;
    access.name = name;
    access.tag = 8'(cfg_tag);
    request.push_back({write, 7'b0, access.tag, 16'(address)});
    if (write) request.push_back(value);
    unanswered.push_back(access);
  endtask

  task automatic write_register(input int address, input logic [31:0] value, input int status, input string name);
    send(1'b1, address, value, status, 1'b0, '0, name);
  endtask

  task automatic read_register(input int address, input logic [31:0] expected, input string name);
    send(1'b0, address, '0, 0, 1'b1, expected, name);
  endtask

  task automatic probe_register(input int address, input int status, input string name);
    send(1'b0, address, '0, status, 1'b0, '0, name);
  endtask

  // Answers are checked in request order. data returns the last one.
  task automatic collect(output logic [31:0] data);
    access_t     access;
    logic [31:0] head;
    int          waited;
    int          status;
    data = '0;
    while (unanswered.size() > 0) begin
      access = unanswered.pop_front();
      waited = 0;
      while (response.size() < 2) begin
        @(posedge core_clk);
        if (++waited > ACCESS_TIMEOUT) begin
          fail($sformatf("%s: no response within %0d cycles", access.name, ACCESS_TIMEOUT));
          request.delete();
          unanswered.delete();
          return;
        end
      end
      head = response.pop_front();
      data = response.pop_front();
      status = int'(head[25:24]);
      if (head[31] != access.write || head[30:26] != 5'b0 || head[23:16] != access.tag
          || head[15:0] != access.address[15:0])
        fail($sformatf("%s: response header %08h does not echo %0d/%02h/%03h", access.name, head, access.write,
                       access.tag, access.address));
      if (status != access.status)
        fail($sformatf("%s: %s of %03h answered status %0d, expected %0d", access.name,
                       access.write ? "write" : "read", access.address, status, access.status));
      else if ((access.write || status != 0) && data != 32'h0)
        fail($sformatf("%s: response data %08h with status %0d is not zero", access.name, data, status));
      else if (access.check_data && data != access.expected)
        fail($sformatf("%s: read of %03h gave %08h, expected %08h", access.name, access.address, data,
                       access.expected));
    end
  endtask

  task automatic read_value(input int address, input string name, output logic [31:0] data);
    probe_register(address, 0, name);
    collect(data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_value(STATUS, name, data);
      if ((data & mask) == value) return;
      #(250000.0);
    end
    fail($sformatf("%s: STATUS reads %03h, expected %03h in bits %03h within 10 us", name, data, value, mask));
  endtask

  // RESETS
  // A read is queued while the reset is low, so after a core reset it is on cfg_in from the
  // first cycle after the release.
  task automatic reset_with_read(input string name, input longint length_ps, input int address = REVISION,
                                 input logic [31:0] expected = REVISION_VALUE);
    logic [31:0] data;
    int          edges = 0;
    bit          core = (name == "core" || name == "all");
    if (name == "rx0" || name == "all") rx_rst_n[0] = 1'b0;
    if (name == "rx1" || name == "all") rx_rst_n[1] = 1'b0;
    if (core) begin
      core_rst_n = 1'b0;
      request.delete();
      response.delete();
      unanswered.delete();
    end
    read_register(address, expected, $sformatf("read of %03h across the %s reset", address, name));
    #(length_ps * 1.0ps);
    rx_rst_n = 2'b11;
    core_rst_n = 1'b1;
    if (core) begin
      do begin
        @(posedge core_clk);
        edges++;
      end while (!cfg_in_ready && edges < 8);
      if (edges > 4) fail($sformatf("cfg_in_ready high %0d core_clk edges after the %s reset release", edges, name));
    end
    collect(data);
  endtask

  // SLIP FLAGS AFTER A CORE RESET
  // The core clock stops for 100 ns, longer than the buffers cover, so both slip. A core reset
  // with every clock running must then clear STATUS bits 8 and 9.
  task automatic slip_reset();
    logic [31:0] data;
    logic [31:0] expected;
    realtime     release_time;
    reset_with_read("all", 100000, ID, ID_VALUE);
    if (traffic == "epam") begin
      write_register(CONTROL, 32'h3, 0, "both channels enabled");
      collect(data);
    end

    // Running, joined, no slip
    #(2.5 * EPAM_PERIOD * 2560.0);
    read_value(STATUS, "STATUS before the clock stop", data);
    expected = traffic == "epam" ? 32'h0CF : 32'h0C0;
    $display("STATUS before the core clock stop: %03h", data);
    if (data != expected) fail($sformatf("STATUS before the core clock stop reads %03h, expected %03h", data, expected));

    // Core clock held low
    @(negedge core_clk);
    clock_held = 1'b1;
    #(100000.0);
    clock_held = 1'b0;
    #(200000.0);
    read_value(STATUS, "STATUS after the clock stop", data);
    $display("STATUS after the core clock stop: %03h", data);
    if (data[9:8] != 2'b11) fail($sformatf("STATUS after the core clock stop reads %03h, both slip bits expected", data));

    // Core reset with every clock running
    core_rst_n = 1'b0;
    #(RESET_PS * 1.0ps);
    core_rst_n = 1'b1;
    release_time = $realtime;
    #(5000.0);
    read_value(STATUS, "STATUS 5 ns after the core reset", data);
    $display("STATUS 5 ns after the core reset: %03h", data);
    if (data[9:8] != 2'b00) fail($sformatf("STATUS 5 ns after the core reset reads %03h, slip bits set", data));
    #((release_time + 200000.0) - $realtime);
    read_value(STATUS, "STATUS 200 ns after the core reset", data);
    $display("STATUS 200 ns after the core reset: %03h", data);
    if (data[9:8] != 2'b00) fail($sformatf("STATUS 200 ns after the core reset reads %03h, slip bits set", data));
    if ((data & 32'hFFFF_FFFC) != 32'h0C0)
      fail($sformatf("STATUS 200 ns after the core reset reads %03h, expected both buffers running only", data));
  endtask

  // REVISION AT RESETS AND BACK TO BACK
  // Each pair goes out as consecutive requests, so a decode held over from the first request
  // would show in the answer to the second.
  task automatic revision();
    logic [31:0] data;
    logic [31:0] free_blocks;
    logic [31:0] high_water;
    longint      last_index;
    int          neighbour;
    logic [15:0] tag_value = 16'h0100;
    reset_with_read("all", 100000);
    reset_with_read("rx0", RESET_PS);
    reset_with_read("rx1", RESET_PS);
    write_register(CTX_TAG + 14, 32'(tag_value), 0, "CTX_TAG 14 written");
    collect(data);

    write_register(FREE_BLOCKS, 32'h0000000E, 0, "FREE_BLOCKS write ahead of REVISION");
    read_register(REVISION, REVISION_VALUE, "REVISION after a FREE_BLOCKS write");
    collect(data);

    read_register(REVISION, REVISION_VALUE, "REVISION ahead of 0x009");
    probe_register('h009, 2, "0x009 after REVISION");
    collect(data);

    read_register(REVISION, REVISION_VALUE, "REVISION ahead of a write of 0x009");
    write_register('h009, 32'h0000000E, 2, "write of 0x009 after REVISION");
    collect(data);
    read_register(CONTROL, 32'h0, "CONTROL after the write of 0x009");
    collect(data);

    read_register(REVISION, REVISION_VALUE, "REVISION ahead of FREE_BLOCKS");
    read_register(FREE_BLOCKS, BLOCKS, "FREE_BLOCKS after REVISION");
    collect(data);

    read_register(FREE_BLOCKS, BLOCKS, "FREE_BLOCKS ahead of REVISION");
    read_register(REVISION, REVISION_VALUE, "REVISION after FREE_BLOCKS");
    collect(data);

    write_register(REVISION, 32'h0000000E, 0, "REVISION write ahead of FREE_BLOCKS");
    read_register(FREE_BLOCKS, BLOCKS, "FREE_BLOCKS after a REVISION write");
    collect(data);

    read_register(CTX_TAG + 14, 32'(tag_value), "CTX_TAG 14 ahead of REVISION");
    read_register(REVISION, REVISION_VALUE, "REVISION after CTX_TAG 14");
    collect(data);

    read_register(REVISION, REVISION_VALUE, "REVISION ahead of CTX_TAG 14");
    read_register(CTX_TAG + 14, 32'(tag_value), "CTX_TAG 14 after REVISION");
    collect(data);

    // FRAMES IN FLIGHT
    // Context 0 and both channels are enabled while no channel is joined, so each change
    // applies at once. out_ready stays low, so the two frames keep their blocks.
    write_register(CTX_TAG, 32'(FRAME_LLID), 0, "CTX_TAG 0 written");
    write_register(CTX_CONTROL, 32'h1, 0, "context 0 enabled");
    collect(data);
    wait_status(32'h020, 32'h000, "context 0 enable applied");
    write_register(CONTROL, 32'h3, 0, "both channels enabled");
    collect(data);
    wait_status(32'h00F, 32'h00F, "both channels locked and joined");
    stream_held = 1'b1;
    send_envelope(FRAME_LLID, 0, '{1000, 1000}, last_index);
    wait (rx_index[0] > last_index + 8);
    #(1000000.0);
    read_value(FREE_BLOCKS, "FREE_BLOCKS in flight", free_blocks);
    $display("FREE_BLOCKS with the frames held: %0d", free_blocks);
    if (free_blocks >= BLOCKS || frames_out != 0)
      fail($sformatf("FREE_BLOCKS reads %0d with %0d frames out, so no frame is held", free_blocks, frames_out));
    read_register(REVISION, REVISION_VALUE, "REVISION in flight");
    collect(data);
    read_register(REVISION, REVISION_VALUE, "REVISION ahead of FREE_BLOCKS in flight");
    read_register(FREE_BLOCKS, free_blocks, "FREE_BLOCKS after REVISION in flight");
    collect(data);
    read_register(FREE_BLOCKS, free_blocks, "FREE_BLOCKS ahead of REVISION in flight");
    read_register(REVISION, REVISION_VALUE, "REVISION after FREE_BLOCKS in flight");
    collect(data);

    // Frames out, blocks back
    stream_held = 1'b0;
    #(2000000.0);
    if (frames_out != 2 || expected_frame.size() != 0) fail($sformatf("%0d of 2 frames delivered", frames_out));
    read_register(FREE_BLOCKS, BLOCKS, "FREE_BLOCKS after the frames");
    read_register(REVISION, REVISION_VALUE, "REVISION after the frames");
    collect(data);

    // REVISION writes with a high-water mark to lose
    read_value(HIGH_WATER, "DESKEW_HIGH_WATER after the frames", high_water);
    $display("DESKEW_HIGH_WATER after the frames: %08h", high_water);
    if (high_water[8:0] == 0) fail("deskew 0 high water reads 0 after the frames");
    write_register(REVISION, 32'hFFFFFFFF, 0, "REVISION written with ones");
    write_register(REVISION, 32'h00000000, 0, "REVISION written with zeros");
    read_register(HIGH_WATER, high_water, "DESKEW_HIGH_WATER after REVISION writes");
    read_register(CONTROL, 32'h3, "CONTROL after REVISION writes");
    read_register(REVISION, REVISION_VALUE, "REVISION after its writes");
    collect(data);

    // Single-bit neighbours
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      neighbour = REVISION ^ (1 << bit_index);
      if (neighbour == FREE_BLOCKS) read_register(neighbour, BLOCKS, "FREE_BLOCKS as a neighbour");
      else if (neighbour == CTX_TAG + 14) read_register(neighbour, 32'(tag_value), "CTX_TAG 14 as a neighbour");
      else probe_register(neighbour, 2, $sformatf("neighbour %03h", neighbour));
    end
    collect(data);

    // Core reset last, and ID still answers after it
    reset_with_read("core", RESET_PS);
    read_register(ID, ID_VALUE, "ID after the core reset");
    read_register(REVISION, REVISION_VALUE, "REVISION after ID");
    collect(data);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "revision";
    void'($value$plusargs("traffic=%s", traffic));
    if (test_name == "revision") traffic = "epam";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rx_phase_fs[0] = longint'($urandom_range(2559)) * 1000;
    rx_phase_fs[1] = longint'($urandom_range(2559)) * 1000;
    $display("run %s: traffic %s, rx phases %0d and %0d ps", test_name, traffic, rx_phase_fs[0] / 1000,
             rx_phase_fs[1] / 1000);
    if (epam_word(16'h0007) != 64'h000000006B00079C || header_word(16'h1234, 16'h0100, 16'h0020) != 64'h320020010012345C)
      fail("CRC-8 does not match the specification's examples");

    fork
      rx_channel(0);
      rx_channel(1);
      begin
        #(WATCHDOG_PS * 1.0ps);
        fail("watchdog: the run did not finish");
        $fatal(1);
      end
    join_none

    case (test_name)
      "slip_reset": slip_reset();
      "revision": revision();
      default: fail({"unknown test ", test_name});
    endcase

    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
