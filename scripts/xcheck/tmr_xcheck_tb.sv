`timescale 1ns/1ps
module tmr_xcheck_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real HCLK_HALF_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 2000;
  localparam int EVENT_LIMIT = 3000;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(0.37);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // PORTS
  // Inputs are defined from time zero. Every register and memory inside starts at X.
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        cmd_valid = 1'b0;
  logic [95:0] cmd_data = '0;
  logic        evt_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;

  wire         cmd_ready;
  wire         rsp_valid;
  wire  [15:0] rsp_data;
  wire         evt_valid;
  wire  [63:0] evt_data;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [19:0] scan_out;

  // A single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  tmr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT MONITOR
  // Each output is sampled in the middle of every cycle of its clock, and
  // scan_out in both, from the end of the first reset to the end of the run.
  bit checking = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;
  int responses = 0;
  int events = 0;

  // The value is widened with zeros, so an X or Z bit is still seen after the cast.
  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("XCHECK UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      check_known("cmd_ready", 32'(cmd_ready));
      check_known("rsp_valid", 32'(rsp_valid));
      check_known("evt_valid", 32'(evt_valid));
      check_known("scan_out", 32'(scan_out));
      if (rsp_valid === 1'b1) responses++;
      if (evt_valid === 1'b1 && evt_ready) events++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_samples++;
      check_known("ahb_hreadyout", 32'(ahb_hreadyout));
      check_known("ahb_hresp", 32'(ahb_hresp));
      check_known("scan_out", 32'(scan_out));
    end
  end

  // COMMANDS
  int serial = 0;

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        $display("XCHECK FIGURE unknown_samples %0d", unknown_samples);
        $display("XCHECK FAIL: cmd_ready not high %0d cycles after reset", READY_LIMIT);
        $finish;
      end
    end
  endtask

  task automatic command(logic [1:0] op, logic [4:0] tenant, logic [27:0] deadline, logic [15:0] handle);
    @(posedge clk);
    #(0.1);
    cmd_valid = 1'b1;
    cmd_data = {13'd0, handle, 32'hC0DE_0000 + 32'(serial), deadline, tenant, op};
    serial++;
    do @(posedge clk); while (cmd_ready !== 1'b1);
    #(0.1);
    cmd_valid = 1'b0;
  endtask

  // AHB-LITE
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #(0.1);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #(0.1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
  endtask

  // TRAFFIC
  // Arms in every partition with near deadlines, a cancel, a bad opcode and a
  // missing tenant, while the event port stalls now and then.
  logic [27:0] tick_estimate;
  int ready_cycle;
  int cycle = 0;

  always @(posedge clk) cycle++;

  always @(posedge clk) begin
    if (cycle % 37 < 6) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= 1'b1;
    end
  end

  task automatic traffic(int round);
    tick_estimate = 28'(cycle - ready_cycle);
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 3; t++) begin
        command(2'd1, 5'(8 * p + t), tick_estimate + 28'(60 + 4 * t + round), 16'd0);
      end
    end
    command(2'd2, 5'd1, 28'd0, {4'd0, 5'd1, 7'd0});
    command(2'd0, 5'd2, 28'd0, 16'd0);
    command(2'd1, 5'd7, tick_estimate + 28'd40, 16'd0);
    command(2'd1, 5'd3, tick_estimate - 28'd5, 16'd0);
  endtask

  // Each reset is held for its minimum length in cycles of its own clock
  task automatic reset_both();
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(0.2);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        #(0.2);
        hresetn = 1'b1;
      end
    join
  endtask

  // SEQUENCE
  initial begin
    // Two cycles only on the unknown state, since a flop whose reset input is
    // X takes the else branch in simulation and can wash its X out
    repeat (2) @(posedge clk);
    reset_both();
    checking = 1;
    wait_ready();
    ready_cycle = cycle;

    ahb_access(1'b1, 12'h084, 32'd2);
    ahb_access(1'b0, 12'h100, 32'd0);
    traffic(0);
    repeat (200) @(posedge clk);

    // core reset alone, with events pending
    traffic(1);
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    wait_ready();
    ready_cycle = cycle;
    traffic(2);

    // fabric reset alone, in a transfer
    fork
      ahb_access(1'b1, 12'h004, 32'd1);
      begin
        repeat (2) @(posedge hclk);
        #(0.2);
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge hclk);
        #(0.2);
        hresetn = 1'b1;
      end
    join
    ahb_access(1'b0, 12'h00C, 32'd0);

    repeat (400) @(posedge clk);
    checking = 0;

    $display("XCHECK FIGURE core_samples %0d", core_samples);
    $display("XCHECK FIGURE fabric_samples %0d", fabric_samples);
    $display("XCHECK FIGURE responses %0d", responses);
    $display("XCHECK FIGURE events %0d", events);
    $display("XCHECK FIGURE unknown_samples %0d", unknown_samples);
    if (unknown_samples != 0) begin
      $display("XCHECK FAIL: %0d samples of a control output were X or Z", unknown_samples);
    end else if (responses < 40 || events < 20) begin
      $display("XCHECK FAIL: too little traffic (%0d responses, %0d events)", responses, events);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(200000);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
