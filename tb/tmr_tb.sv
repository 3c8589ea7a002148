module tmr_tb;

  import tmr_pkg::*;
  import tmr_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_TICK_DIV = 12'h004;
  localparam logic [11:0] ADDR_CREDIT_PERIOD = 12'h008;
  localparam logic [11:0] ADDR_IMAGE_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_WEIGHT = 12'h080;
  localparam logic [11:0] ADDR_TICK = 12'h100;
  localparam logic [11:0] ADDR_ARMS = 12'h104;
  localparam logic [11:0] ADDR_CANCELS = 12'h108;
  localparam logic [11:0] ADDR_REFUSALS = 12'h10C;
  localparam logic [11:0] ADDR_EXPIRIES = 12'h110;
  localparam logic [11:0] ADDR_TOMBSTONES = 12'h114;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h118;
  localparam logic [11:0] ADDR_ECC_UNCORRECTABLE = 12'h11C;
  localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h120;

  // BOUNDS OF THE SPECIFICATION
  localparam int ARM_LATENCY_LIMIT = 10;
  localparam int EXPIRY_LATENCY_LIMIT = 20;
  localparam int CORE_RESET_MIN = 16;
  localparam int CORE_RELEASE_READY = 261;  // edges from a release to the first cmd_ready
  localparam int RESET_PORT_EDGES = 2;      // edges in a core reset at which a transfer completes
  localparam int RESET_RSP_EDGES = 4;       // edges in a core reset that may carry a response
  localparam int FABRIC_RESET_MIN = 16;
  localparam int GRANT_SLOTS_MAX = 10;      // a first due candidate under a command stream
  localparam int PURGE_SLOTS_MAX = 60;      // a stale root under a command stream
  localparam int REGRANT_CYCLES = 8;        // a popped tenant's next grant at the earliest
  localparam int INIT_LIMIT = 400;
  localparam int FIFO_DEPTH = 256;

  // CLOCKS
  real period_ns;
  real hclk_period_ns;
  real hclk_phase_ns;
  int hclk_phase_ps;
  logic clk;
  logic hclk;
  realtime clk_rise_time;       // set just before each rising edge
  realtime hclk_rise_time;

  // A configuration write is in force after 40 clk cycles and 20 hclk cycles.
  int image_settle;

  initial begin
    period_ns = 1.176;
    hclk_period_ns = 2.0;
    hclk_phase_ps = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    hclk_phase_ns = hclk_phase_ps / 1000.0;
    image_settle = 40 + $rtoi(20.0 * hclk_period_ns / period_ns) + 2;
  end

  initial begin
    clk = 1'b0;
    #(0.01);
    forever begin
      #(period_ns / 2.0);
      if (!clk)
        clk_rise_time = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.005);
    #(0.005 + hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0);
      if (!hclk)
        hclk_rise_time = $realtime;
      hclk = ~hclk;
    end
  end

  // DUT
  logic rst_n;
  logic hresetn;
  logic cmd_valid;
  logic cmd_ready;
  logic [95:0] cmd_data;
  logic rsp_valid;
  logic [15:0] rsp_data;
  logic evt_valid;
  logic evt_ready;
  logic [63:0] evt_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tmr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // AHB-Lite bus: the ready of the slave whose data phase is on the bus, else another
  // slave's, which is always high here.
  logic our_data_phase;
  assign ahb_hready = our_data_phase ? ahb_hreadyout : 1'b1;

  // RUN STATE
  tmr_model model;
  string test_name;
  longint cycle;
  longint hcycle;
  int watchdog_cycles;
  int seed;
  bit started = 1'b0;           // the initial reset is over and a test runs

  // FAILURE
  function automatic void fail(string text);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
    $finish;
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // CONFIGURATION IMAGES
  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] tick_div;
    logic [31:0] credit_period;
    logic [TENANTS-1:0][7:0] weight;
  } image_t;

  image_t registers;            // what the fabric side holds
  image_t reset_image;
  image_t candidates[$];        // images the core may hold
  longint candidates_until;     // after this cycle only the last one remains

  function automatic image_t make_reset_image();
    image_t image;
    image = '0;
    image.ctrl = 32'h1;
    image.tick_div = 32'h1;
    image.credit_period = 32'h100;
    return image;
  endfunction

  function automatic void image_offer(image_t image, longint settle_cycle);
    if (candidates.size() == 0 || candidates[$] != image)
      candidates.push_back(image);
    if (settle_cycle > candidates_until)
      candidates_until = settle_cycle;
  endfunction

  function automatic bit image_settled();
    return candidates.size() == 1;
  endfunction

  // TICK BOUNDS
  // Two counters follow the fastest and the slowest image the core may hold, so the
  // tick counter lies between them whenever the image is not known exactly.
  bit tick_started;
  bit tick_fuzzy;
  longint tick_fast;
  longint tick_slow;
  int prescale_fast;
  int prescale_slow;
  int divider_fast;
  int divider_slow;

  function automatic int divider_of(image_t image);
    return (image.tick_div[15:0] == 0) ? 1 : int'(image.tick_div[15:0]);
  endfunction

  function automatic void tick_restart();
    tick_started = 0;
    tick_fast = 0;
    tick_slow = 0;
    prescale_fast = 0;
    prescale_slow = 0;
    tick_fuzzy = tick_ambiguous();
  endfunction

  // The tick rate is in doubt while the core may hold images of different rates.
  function automatic bit tick_ambiguous();
    foreach (candidates[k])
      if (candidates[k].ctrl[0] != candidates[0].ctrl[0] || divider_of(candidates[k]) != divider_of(candidates[0]))
        return 1;
    return 0;
  endfunction

  function automatic void tick_advance();
    bit enable_any;
    bit enable_all;
    int div_min;
    int div_max;
    enable_any = 0;
    enable_all = 1;
    div_min = 65536;
    div_max = 1;
    foreach (candidates[k]) begin
      if (candidates[k].ctrl[0]) begin
        enable_any = 1;
        if (divider_of(candidates[k]) < div_min)
          div_min = divider_of(candidates[k]);
        if (divider_of(candidates[k]) > div_max)
          div_max = divider_of(candidates[k]);
      end else begin
        enable_all = 0;
      end
    end
    if (tick_ambiguous())
      tick_fuzzy = 1;
    if (!tick_started)
      return;
    bound_step(enable_any, div_min, divider_fast, prescale_fast, tick_fast);
    bound_step(enable_all, div_max, divider_slow, prescale_slow, tick_slow);
  endfunction

  // A new divider restarts the bound's prescaler.
  function automatic void bound_step(bit enable, int divider, ref int bound_divider, ref int prescale,
                                     ref longint tick);
    if (divider != bound_divider) begin
      bound_divider = divider;
      prescale = 0;
    end
    if (enable) begin
      prescale++;
      if (prescale >= bound_divider) begin
        prescale = 0;
        tick++;
      end
    end
  endfunction

  function automatic longint tick_now_hi();
    return model.tick_hi(cycle);
  endfunction

  // The deadline field for a timer the given number of ticks ahead of the tick at its check.
  function automatic logic [27:0] ahead(longint ticks);
    longint value;
    value = model.tick_hi(cycle) + ticks;
    return value[27:0];
  endfunction

  // COMMANDS
  typedef struct {
    int serial;
    logic [95:0] data;
    longint accept_cycle;
  } command_t;

  command_t cmd_queue[$];
  command_t pending[$];
  int command_serial;
  logic [15:0] response_of[int];
  longint response_cycle_of[int];
  tmr_timer timer_of[int];
  bit cancel_hit_of[int];
  longint accepted_count;
  longint dropped_count;         // commands taken in a core reset
  longint reset_event_count;     // events taken in a core reset
  longint reset_response_count;  // responses in a core reset
  int arm_latency_max;

  function automatic logic [95:0] arm_data(int tenant, logic [27:0] deadline, logic [31:0] cookie);
    logic [4:0] t;
    t = tenant[4:0];
    return {13'd0, 16'd0, cookie, deadline, t, OP_ARM};
  endfunction

  function automatic logic [95:0] cancel_data(logic [15:0] handle, int tenant_field);
    logic [4:0] t;
    t = tenant_field[4:0];
    return {13'h1ABC, handle, 32'hDEAD_BEEF, 28'h5A5A5A5, t, OP_CANCEL};
  endfunction

  function automatic int send(logic [95:0] data);
    command_t command;
    command.serial = command_serial++;
    command.data = data;
    command.accept_cycle = -1;
    cmd_queue.push_back(command);
    return command.serial;
  endfunction

  function automatic int send_arm(int tenant, logic [27:0] deadline);
    return send(arm_data(tenant, deadline, $urandom()));
  endfunction

  function automatic int send_cancel(logic [15:0] handle);
    return send(cancel_data(handle, $urandom_range(0, TENANTS - 1)));
  endfunction

  // EVENTS
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_policy_e;
  ready_policy_e ready_policy;
  int ready_percent;
  bit last_evt_valid;
  bit last_evt_ready;
  logic [63:0] last_evt_data;
  bit measure_on;
  longint measure_events[$];
  longint measure_commands[$];
  bit latency_on;
  int expiry_latency_max;
  longint core_reset_cycle;
  int reset_edge;               // edges since rst_n fell, 0 outside a core reset
  longint core_release_cycle;
  bit core_release_scan;

  function automatic void ready_at_random(int percent);
    ready_policy = READY_RANDOM;
    ready_percent = percent;
  endfunction

  // CORE-SIDE MONITORS AND DRIVERS
  always @(posedge clk) begin
    command_t command;
    string error;
    cycle++;

    // Reset and tick
    // Edges in a core reset count from 1, the first rising edge after rst_n falls. The ports
    // may still complete a transfer at edges 1 and 2, and a response may still come at edges 1
    // to 4. The top logic is cleared at edge 4, so the model and the tick restart there.
    if (!rst_n) begin
      if (core_reset_cycle < 0)
        core_reset_cycle = cycle;
      reset_edge = int'(cycle - core_reset_cycle) + 1;
      if (reset_edge >= RESET_RSP_EDGES)
        tick_restart();
      if (cycle > 2 && reset_edge > RESET_PORT_EDGES) begin
        expect_true(cmd_ready === 1'b0, "cmd_ready is high at the third edge in reset or later");
        expect_true(evt_valid === 1'b0, "evt_valid is high at the third edge in reset or later");
      end
      if (cycle > 2 && reset_edge > RESET_RSP_EDGES)
        expect_true(rsp_valid === 1'b0, "rsp_valid is high at the fifth edge in reset or later");
      core_release_cycle = -1;
    end else begin
      if (core_reset_cycle >= 0) begin
        core_release_cycle = cycle;
        core_release_scan = scan_mode;
      end
      core_reset_cycle = -1;
      reset_edge = 0;
      if (!tick_started && cmd_ready === 1'b1) begin
        tick_restart();
        tick_started = 1;
        model.epoch_cycle = cycle;
      end
    end

    // Release
    // The core and the partitions leave reset one edge after the synchronizer, and the
    // memories are cleared next, so cmd_ready first rises a fixed count of edges after the
    // release. scan_mode hands the pin straight through and saves the two synchronizer edges.
    if (rst_n && core_release_cycle >= 0) begin
      longint expected;
      expected = CORE_RELEASE_READY - (core_release_scan ? 2 : 0);
      if (cmd_ready === 1'b1 || cycle - core_release_cycle >= expected) begin
        if (cmd_ready !== 1'b1)
          fail($sformatf("cmd_ready is still low %0d edges after the core reset release", expected));
        else if (cycle - core_release_cycle != expected)
          fail($sformatf("cmd_ready rose %0d edges after the core reset release, must be %0d",
                         cycle - core_release_cycle, expected));
        core_release_cycle = -1;
      end else begin
        expect_true(rsp_valid === 1'b0, "rsp_valid is high before cmd_ready after a core reset");
        expect_true(evt_valid === 1'b0, "evt_valid is high before cmd_ready after a core reset");
      end
    end

    if (candidates.size() > 1 && cycle >= candidates_until) begin
      image_t last;
      last = candidates[$];
      candidates.delete();
      candidates.push_back(last);
    end
    if (tick_fuzzy)
      model.record_tick(cycle, (tick_slow > 0) ? tick_slow - 1 : 0, tick_fast + 1);
    else
      model.record_tick(cycle, tick_slow, tick_fast);
    tick_advance();

    // Command handshake
    // A command taken at the first edges of a core reset is dropped without a response.
    if (!rst_n && started && cmd_valid && cmd_ready === 1'b1) begin
      void'(cmd_queue.pop_front());
      dropped_count++;
    end
    if (rst_n && cmd_valid && cmd_ready === 1'b1) begin
      command = cmd_queue.pop_front();
      command.accept_cycle = cycle;
      pending.push_back(command);
      accepted_count++;
      if (measure_on)
        measure_commands.push_back(cycle);
    end

    // Responses
    // In a core reset the commands whose responses are not out by now are dropped.
    if (reset_edge > 0 && reset_edge <= RESET_RSP_EDGES)
      while (pending.size() > 0 && pending[0].accept_cycle + RSP_LATENCY < cycle)
        void'(pending.pop_front());
    if (rsp_valid === 1'b1 && (started || reset_edge == 0)) begin
      if (pending.size() == 0)
        fail($sformatf("response %h with no command owed", rsp_data));
      command = pending.pop_front();
      if (cycle != command.accept_cycle + RSP_LATENCY)
        fail($sformatf("response %h at cycle %0d for the command accepted at cycle %0d, latency must be %0d",
                       rsp_data, cycle, command.accept_cycle, RSP_LATENCY));
      response_of[command.serial] = rsp_data;
      response_cycle_of[command.serial] = cycle;
      if (!rst_n)
        reset_response_count++;
      case (command.data[1:0])
        OP_ARM: begin
          tmr_timer made;
          error = model.check_arm(command.accept_cycle, cycle, command.data[6:2],
                                  command.data[34:7], command.data[66:35], rsp_data, made);
          timer_of[command.serial] = made;
          if (cycle - command.accept_cycle > arm_latency_max)
            arm_latency_max = int'(cycle - command.accept_cycle);
        end
        OP_CANCEL: begin
          bit hit;
          error = model.check_cancel(command.accept_cycle, cycle, command.data[82:67], rsp_data, hit);
          cancel_hit_of[command.serial] = hit;
        end
        default: error = model.check_bad_opcode(command.data[6:2], rsp_data);
      endcase
      if (error != "")
        fail(error);
    end else if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1 && rst_n && cycle > 2) begin
      fail("rsp_valid is unknown");
    end
    if (pending.size() > 0 && cycle > pending[0].accept_cycle + RSP_LATENCY)
      fail($sformatf("no response for the command accepted at cycle %0d", pending[0].accept_cycle));

    // Events
    if (rst_n && last_evt_valid && !last_evt_ready && core_reset_cycle < 0) begin
      expect_true(evt_valid === 1'b1, "evt_valid fell before its event was taken");
      expect_true(evt_data === last_evt_data, "evt_data changed before its event was taken");
    end
    if ((rst_n || (started && reset_edge <= RESET_PORT_EDGES)) && evt_valid === 1'b1 && evt_ready) begin
      error = model.check_event(cycle, evt_data);
      if (error != "")
        fail(error);
      if (!rst_n)
        reset_event_count++;
      if (measure_on)
        measure_events.push_back(cycle);
      if (latency_on) begin
        longint latency;
        latency = cycle - model.first_cycle_lo(model.last_timer.deadline_lo);
        if (cycle - (model.last_timer.response_cycle + 1) < latency)
          latency = cycle - (model.last_timer.response_cycle + 1);
        if (latency > expiry_latency_max)
          expiry_latency_max = int'(latency);
      end
    end
    last_evt_valid = rst_n && (evt_valid === 1'b1);
    last_evt_ready = evt_ready;
    last_evt_data = evt_data;
    model.step(cycle);
    if (reset_edge == RESET_RSP_EDGES) begin
      model.reset_core(cycle);
      pending.delete();
    end

    // Drive the next cycle
    cmd_valid <= (cmd_queue.size() > 0);
    if (cmd_queue.size() > 0)
      cmd_data <= cmd_queue[0].data;
    case (ready_policy)
      READY_HIGH: evt_ready <= 1'b1;
      READY_LOW: evt_ready <= 1'b0;
      default: evt_ready <= ($urandom_range(0, 99) < ready_percent);
    endcase

    if (cycle >= watchdog_cycles)
      fail("watchdog: the run did not finish");
  end

  // FABRIC-SIDE MONITOR
  // ahb_hreadyout may stay high through the first two hclk edges of a fabric reset.
  longint fabric_release_hcycle;
  longint fabric_reset_hcycle;
  always @(posedge hclk) begin
    hcycle++;
    if (!hresetn) begin
      if (fabric_reset_hcycle < 0)
        fabric_reset_hcycle = hcycle;
      if (hcycle > 4 && hcycle - fabric_reset_hcycle >= 2)
        expect_true(ahb_hreadyout === 1'b0 || our_data_phase,
                    "ahb_hreadyout is high at the third hclk edge in reset or later");
    end else begin
      fabric_reset_hcycle = -1;
    end
    expect_true(ahb_hresp === 1'b0 || !hresetn, "ahb_hresp is not OKAY");
  end

  // PORT TIMING
  // Outputs change only at a rising edge of their own clock, also when a reset falls between
  // edges. With scan_mode high the reset pins pass straight to the ports.
  function automatic void port_changed(string port, bit fabric);
    realtime edge_time;
    string clock;
    edge_time = fabric ? hclk_rise_time : clk_rise_time;
    clock = fabric ? "hclk" : "clk";
    if (started && !scan_mode && $realtime != edge_time)
      fail($sformatf("%s changed at %0.3f ns, between %s edges", port, $realtime, clock));
  endfunction

  always @(cmd_ready) port_changed("cmd_ready", 0);
  always @(evt_valid) port_changed("evt_valid", 0);
  always @(evt_data) port_changed("evt_data", 0);
  always @(rsp_valid) port_changed("rsp_valid", 0);
  always @(rsp_data) port_changed("rsp_data", 0);
  always @(ahb_hreadyout) port_changed("ahb_hreadyout", 1);
  always @(ahb_hrdata) port_changed("ahb_hrdata", 1);

  // WAITING
  // A macro rather than a task, because the condition must be read again at every edge.
  // The limit is taken once, before the first poll, and the text only on a failure.
  `define TMR_WAIT_WHILE(condition, limit_cycles, text) \
    begin \
      longint limit; \
      limit = cycle + (limit_cycles); \
      while (condition) begin \
        if (cycle > limit) \
          fail(text); \
        @(negedge clk); \
      end \
    end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_response(int serial, output logic [15:0] response);
    `TMR_WAIT_WHILE(!response_of.exists(serial), 400 + 2 * cmd_queue.size(),
                    $sformatf("command %0d was never answered", serial))
    response = response_of[serial];
  endtask

  task automatic wait_quiet();
    `TMR_WAIT_WHILE(cmd_queue.size() > 0 || pending.size() > 0, 1000 + 4 * cmd_queue.size(),
                    "commands are not taken")
  endtask

  task automatic wait_ready_after_reset();
    `TMR_WAIT_WHILE(!(rst_n && tick_started), INIT_LIMIT, "cmd_ready did not rise after the core reset")
  endtask

  // Every live timer whose deadline is near expires. Timers far ahead are cancelled first.
  task automatic drain(int limit_cycles);
    wait_quiet();
    cancel_far_timers(4000);
    wait_quiet();
    `TMR_WAIT_WHILE(model.live_count() > 0,
                    limit_cycles + (model.latest_deadline() - model.tick_lo(cycle)) * divider_slow,
                    $sformatf("%0d live timers did not expire by tick %0d:%s", model.live_count(),
                              model.tick_lo(cycle), model.list_live()))
  endtask

  task automatic cancel_far_timers(longint beyond);
    int serials[$];
    tmr_timer targets[$];
    serials.delete();
    targets.delete();
    for (int t = 0; t < TENANTS; t++)
      foreach (model.live[t][k]) begin
        tmr_timer timer;
        timer = model.live[t][k];
        if (timer.deadline_lo > tick_now_hi() + beyond + 2 * (cmd_queue.size() + pending.size()) + 20) begin
          serials.push_back(send_cancel(make_handle(timer.gen, timer.tenant, timer.index)));
          targets.push_back(timer);
        end
      end
    foreach (serials[k]) begin
      logic [15:0] response;
      wait_response(serials[k], response);
      expect_true(cancel_hit_of[serials[k]], $sformatf("cancel of far %s at tick %0d refused: %h",
                                                       model.describe(targets[k]), tick_now_hi(), response));
    end
  endtask

  task automatic wait_image();
    `TMR_WAIT_WHILE(!image_settled(), 4 * image_settle, "bench image bookkeeping stuck")
  endtask

  // IMAGE_STATUS[1] rises once the core has acknowledged an image taken after the last write.
  task automatic wait_image_taken();
    logic [31:0] status;
    longint limit;
    limit = cycle + 4 * image_settle;
    forever begin
      ahb_read(ADDR_IMAGE_STATUS, status);
      if (status[1])
        break;
      if (cycle > limit)
        fail("IMAGE_STATUS[1] stays low after a configuration write");
    end
  endtask

  // AHB-LITE MASTER
  // Inputs change 0.1 ns after a rising edge of hclk and outputs are sampled at the edges.
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h0;
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_align();
    @(posedge hclk);
    #(0.1);
  endtask

  // One transfer, starting now (the caller is just after an edge). Returns 0 when a fabric
  // reset cut it.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done, input bit allow_wait = 0);
    int waits;
    longint address_hcycle;
    done = 0;
    rdata = '0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        #(0.1);
        ahb_idle();
        return;
      end
    end while (!ahb_hready);
    address_hcycle = hcycle;
    #(0.1);
    our_data_phase = 1'b1;
    ahb_idle();
    ahb_hwdata = write ? wdata : $urandom();
    waits = 0;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        #(0.1);
        our_data_phase = 1'b0;
        return;
      end
      if (!ahb_hready)
        waits++;
    end while (!ahb_hready);
    rdata = ahb_hrdata;
    #(0.1);
    our_data_phase = 1'b0;
    if (waits > 0 && !allow_wait && address_hcycle > fabric_release_hcycle + 4)
      fail($sformatf("AHB transfer to %h took %0d wait states outside reset", address, waits));
    done = 1;
    if (write)
      register_written(address, wdata);
  endtask

  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    image_t previous;
    previous = registers;
    case (address & 12'hFFC)
      ADDR_CTRL: registers.ctrl = {31'd0, data[0]};
      ADDR_TICK_DIV: registers.tick_div = {16'd0, data[15:0]};
      ADDR_CREDIT_PERIOD: registers.credit_period = {16'd0, data[15:0]};
      default: begin
        if ((address & 12'hF80) == ADDR_WEIGHT)
          registers.weight[address[6:2]] = data[7:0];
      end
    endcase
    if (registers != previous)
      image_offer(registers, cycle + image_settle);
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    ahb_align();
    ahb_transfer(1, address, data, ignored, done);
    expect_true(done, $sformatf("AHB write to %h was cut", address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    ahb_align();
    ahb_transfer(0, address, 32'h0, data, done);
    expect_true(done, $sformatf("AHB read of %h was cut", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  // Back-to-back transfers with the address phase of each in the data phase of the one before.
  task automatic ahb_pipelined(bit write [], logic [11:0] address [], logic [31:0] wdata [],
                               output logic [31:0] rdata []);
    int count;
    count = write.size();
    rdata = new[count];
    ahb_align();
    for (int k = 0; k <= count; k++) begin
      if (k < count) begin
        ahb_hsel = 1'b1;
        ahb_haddr = address[k];
        ahb_htrans = 2'b10;
        ahb_hwrite = write[k];
      end else begin
        ahb_idle();
      end
      if (k > 0)
        ahb_hwdata = write[k - 1] ? wdata[k - 1] : 32'h0;
      our_data_phase = (k > 0);
      @(posedge hclk);
      expect_true(hresetn, "fabric reset during a pipelined transfer");
      expect_true(ahb_hready, "wait state in a pipelined transfer outside reset");
      if (k > 0) begin
        rdata[k - 1] = ahb_hrdata;
        if (write[k - 1])
          register_written(address[k - 1], wdata[k - 1]);
      end
      #(0.1);
    end
    our_data_phase = 1'b0;
  endtask

  // RESETS
  // Each reset edge falls inside a clock period, at a random point of it.
  // The release point is never earlier in its period than the assertion, so the pulse is
  // never shorter than the length asked for.
  task automatic reset_clock_edge(bit fabric);
    if (fabric)
      @(posedge hclk);
    else
      @(posedge clk);
  endtask

  task automatic reset_pulse(bit fabric, int length);
    int fall;
    real period;
    period = fabric ? hclk_period_ns : period_ns;
    reset_clock_edge(fabric);
    fall = $urandom_range(10, 80);
    #(period * (fall / 100.0));
    if (fabric)
      fabric_reset_assert();
    else
      core_reset_assert();
    repeat (length) reset_clock_edge(fabric);
    #(period * ($urandom_range(fall + 5, 90) / 100.0));
    if (fabric)
      fabric_reset_release();
    else
      core_reset_release();
  endtask

  task automatic core_reset_pulse(int length);
    reset_pulse(0, length);
  endtask

  task automatic fabric_reset_pulse(int length);
    reset_pulse(1, length);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    candidates.delete();
    image_offer(reset_image, 64'h7FFF_FFFF_FFFF_FFFF);
    image_offer(registers, 64'h7FFF_FFFF_FFFF_FFFF);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    candidates_until = cycle + 2 + image_settle;
  endtask

  task automatic fabric_reset_assert();
    hresetn = 1'b0;
    ahb_idle();
    our_data_phase = 1'b0;
    registers = reset_image;
    image_offer(reset_image, 64'h7FFF_FFFF_FFFF_FFFF);
  endtask

  task automatic fabric_reset_release();
    hresetn = 1'b1;
    fabric_release_hcycle = hcycle;
    candidates_until = cycle + 2 + image_settle;
  endtask

  // CONFIGURATION AND CORE RESET
  // A core reset after the image has arrived starts the tick and the credit periods afresh.
  task automatic restart_with_divider(logic [31:0] divider);
    ahb_write(ADDR_TICK_DIV, divider);
    wait_image();
    core_reset_pulse(CORE_RESET_MIN);
    wait_ready_after_reset();
  endtask

  task automatic credit_restart(longint period, int tenants[$], int weight);
    ahb_write(ADDR_CREDIT_PERIOD, 32'(period));
    foreach (tenants[j])
      ahb_write(ADDR_WEIGHT + 12'(4 * tenants[j]), 32'(weight));
    wait_image();
    core_reset_pulse(CORE_RESET_MIN);
    wait_ready_after_reset();
  endtask

  task automatic credit_defaults(int tenants[$]);
    foreach (tenants[j])
      ahb_write(ADDR_WEIGHT + 12'(4 * tenants[j]), 32'd0);
    ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
    wait_image();
  endtask

  // STATUS COUNTERS
  // After a quiet spell every counter equals the model's count.
  // Every tombstone comes from one successful cancel, so the count of dropped tombstones
  // reaches the count of cancels once every purge is done. The model then drops its own.
  task automatic wait_purges(string what);
    logic [31:0] dropped;
    longint limit;
    limit = cycle + 400 + 8 * model.tombs_in_heap();
    wait_cycles(image_settle + 20);
    forever begin
      ahb_read(ADDR_TOMBSTONES, dropped);
      if (dropped > model.cancel_hits[31:0])
        fail($sformatf("%s: TOMBSTONES reads %0d, more than the %0d successful cancels", what,
                       dropped, model.cancel_hits));
      if (dropped == model.cancel_hits[31:0])
        break;
      if (cycle > limit)
        fail($sformatf("%s: TOMBSTONES stays at %0d of %0d successful cancels", what, dropped,
                       model.cancel_hits));
      wait_cycles(20);
    end
    wait_cycles(image_settle + 20);
    model.settle_all(cycle);
  endtask

  task automatic check_counters(string what);
    wait_quiet();
    wait_purges(what);
    probe_indices();
    ahb_expect(ADDR_ARMS, 32'hFFFF_FFFF, model.arms_accepted[31:0], {what, ": ARMS"});
    ahb_expect(ADDR_CANCELS, 32'hFFFF_FFFF, model.cancel_hits[31:0], {what, ": CANCELS"});
    ahb_expect(ADDR_REFUSALS, 32'hFFFF_FFFF, model.refusals[31:0], {what, ": REFUSALS"});
    ahb_expect(ADDR_EXPIRIES, 32'hFFFF_FFFF, model.expiries[31:0], {what, ": EXPIRIES"});
    ahb_expect(ADDR_TOMBSTONES, 32'hFFFF_FFFF, model.cancel_hits[31:0], {what, ": TOMBSTONES"});
    ahb_expect(ADDR_ECC_CORRECTED, 32'hFFFF_FFFF, model.ecc_corrected[31:0], {what, ": ECC_CORRECTED"});
    ahb_expect(ADDR_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, model.ecc_uncorrectable[31:0], {what, ": ECC_UNCORRECTABLE"});
    ahb_expect(ADDR_FIFO_LEVEL, 32'h1FF, 32'h0, {what, ": FIFO_LEVEL"});
  endtask

  task automatic drain_and_check(int limit_cycles, string what);
    drain(limit_cycles);
    check_counters(what);
  endtask

  // One due timer into every tenant, after every release and purge is over: each must get
  // its tenant's lowest free index with that index's generation.
  task automatic probe_indices();
    int serials[$];
    for (int t = 0; t < TENANTS; t++)
      serials.push_back(send_arm(t, ahead(-1)));
    wait_quiet();
    foreach (serials[k])
      expect_true(timer_of[serials[k]] != null || !tenant_exists(k), "index probe refused");
    drain(500);
    wait_cycles(image_settle + 40);
  endtask

  // DIRECTED TASKS
  task automatic arm_now(int tenant, logic [27:0] deadline, output logic [15:0] handle,
                         output tmr_timer timer);
    int serial;
    serial = send_arm(tenant, deadline);
    wait_response(serial, handle);
    timer = timer_of[serial];
  endtask

  task automatic arm_expect(int tenant, logic [27:0] deadline, output logic [15:0] handle,
                            output tmr_timer timer, input string what);
    arm_now(tenant, deadline, handle, timer);
    expect_true(timer != null, $sformatf("%s: arm of tenant %0d refused with %h", what, tenant, handle));
  endtask

  task automatic cancel_now(logic [15:0] handle, output logic [15:0] response, output bit hit);
    int serial;
    serial = send_cancel(handle);
    wait_response(serial, response);
    hit = cancel_hit_of[serial];
  endtask

  task automatic wait_timer_end(tmr_timer timer, int limit_cycles, string what);
    `TMR_WAIT_WHILE(timer.state == TIMER_LIVE, limit_cycles,
                    $sformatf("%s: %s did not expire in %0d cycles", what, model.describe(timer), limit_cycles))
  endtask

  // Expiry latency of one timer as the specification counts it.
  function automatic longint latency_of(tmr_timer timer);
    longint due_cycle;
    due_cycle = model.first_cycle_lo(timer.deadline_lo);
    if (timer.response_cycle + 1 > due_cycle)
      due_cycle = timer.response_cycle + 1;
    return timer.end_cycle - due_cycle;
  endfunction

  task automatic expect_latency(tmr_timer timer, int limit, string what);
    wait_timer_end(timer, 2000, what);
    expect_true(timer.state == TIMER_EXPIRED, $sformatf("%s: %s was cancelled", what, model.describe(timer)));
    if (latency_of(timer) > limit)
      fail($sformatf("%s: expiry latency %0d of %s is over %0d", what, latency_of(timer),
                     model.describe(timer), limit));
  endtask

  function automatic int tenant_of(int partition, int local_tenant);
    return partition * 8 + local_tenant;
  endfunction

  // Rate over a window of handshakes: cycles between the first and the last, per handshake.
  function automatic real rate_of(longint stamps[$], int first, int last);
    if (stamps.size() <= last)
      return 1.0e9;
    return real'(stamps[last] - stamps[first]) / real'(last - first);
  endfunction

  // BACKGROUND COMMAND STREAM
  // Arms far ahead and cancels of them, keeping the intake full.
  bit stream_on;
  int stream_tenants[$];
  int stream_arms[$];
  int stream_period;
  bit stream_stale;             // cancels that are refused, so no tombstones are left

  task automatic stream_run();
    int turn;
    turn = 0;
    while (stream_on) begin
      if (cmd_queue.size() < 2 && (stream_period == 0 || cycle % stream_period == 0)) begin
        if (stream_stale && turn % 2 == 1) begin
          void'(send_cancel(make_handle(turn % 16, stream_tenants[turn % stream_tenants.size()], 127)));
        end else if (stream_arms.size() > 6 && response_of.exists(stream_arms[0]) && (turn % 2 == 1)) begin
          int serial;
          serial = stream_arms.pop_front();
          if (timer_of[serial] != null)
            void'(send_cancel(response_of[serial]));
        end else begin
          int tenant;
          tenant = stream_tenants[$urandom_range(0, stream_tenants.size() - 1)];
          if (model.live_in_tenant(tenant) < 100)
            stream_arms.push_back(send_arm(tenant, ahead(20000 + $urandom_range(0, 5000))));
        end
        turn++;
      end
      @(negedge clk);
    end
  endtask

  // The stream runs from ten ticks past the given one until the count of events is reached,
  // and every handshake in between is stamped.
  task automatic measure_stream(longint start_tick, int event_count);
    stream_on = 1;
    fork
      stream_run();
    join_none
    while (tick_now_hi() < start_tick + 10)
      @(negedge clk);
    measure_events.delete();
    measure_commands.delete();
    measure_on = 1;
    while (measure_events.size() < event_count)
      @(negedge clk);
    measure_on = 0;
    stream_on = 0;
  endtask

  function automatic logic [15:0] stale_handle(int tenant);
    return make_handle((model.gen_state[tenant][INDEX_COUNT - 1] + 8) % 16, tenant, INDEX_COUNT - 1);
  endfunction

  // Cancels that are always refused, one per slot, to one tenant. They name a real index with
  // a wrong generation, so each takes the partition's slot.
  bit stale_stream_on;
  int stale_stream_tenant;
  task automatic stale_stream_run();
    while (stale_stream_on) begin
      if (cmd_queue.size() < 2)
        void'(send_cancel(stale_handle(stale_stream_tenant)));
      @(negedge clk);
    end
  endtask

  // Commands to one tenant in every slot, alternately a cancel of its earliest live timer
  // and an arm far ahead, so that its root turns stale again and again. Its arms go in
  // deadline order. Without a live timer to cancel, a stale cancel keeps the slot.
  bit root_stream_on;
  int root_stream_tenant;
  int root_stream_arms[$];

  task automatic root_stream_run();
    int turn;
    turn = 0;
    while (root_stream_on) begin
      if (cmd_queue.size() < 2) begin
        if (turn % 2 == 1) begin
          root_stream_arms.push_back(send_arm(root_stream_tenant, ahead(64'sd1 <<< 20)));
        end else begin
          logic [15:0] target;
          target = stale_handle(root_stream_tenant);
          while (root_stream_arms.size() > 0 && response_of.exists(root_stream_arms[0])) begin
            int serial;
            serial = root_stream_arms.pop_front();
            if (timer_of[serial] != null) begin
              target = response_of[serial];
              break;
            end
          end
          void'(send_cancel(target));
        end
        turn++;
      end
      @(negedge clk);
    end
  endtask

  task automatic root_stream_start(int tenant, int count);
    logic [27:0] base;
    root_stream_arms.delete();
    base = ahead(64'sd1 <<< 20);
    for (int k = 0; k < count; k++)
      root_stream_arms.push_back(send_arm(tenant, base + 28'(k)));
    wait_quiet();
    root_stream_tenant = tenant;
    root_stream_on = 1;
    fork
      root_stream_run();
    join_none
  endtask

  task automatic root_stream_stop();
    root_stream_on = 0;
    wait_quiet();
    drain(2000);
  endtask

  // TESTS

  // Sustained workload: eight due tenants, two per partition, drain at full rate while
  // the intake takes far arms and cancels at full rate.
  task automatic test_workload();
    int due_tenants[8] = '{0, 9, 18, 27, 4, 13, 21, 29};
    int per_tenant;
    logic [27:0] base;
    int first;
    int last;
    real per_command;
    real per_event;
    per_tenant = 48;
    base = ahead(2 * 8 * per_tenant + 300);
    for (int k = 0; k < per_tenant; k++)
      foreach (due_tenants[j])
        void'(send_arm(due_tenants[j], base + 28'(k % 8)));
    stream_tenants = '{1, 2, 10, 11, 19, 20, 25, 26};
    stream_period = 0;
    measure_stream(longint'(base), 8 * per_tenant - 40);

    // The window starts once every due tenant has expired twice, and ends well before
    // the backlog runs dry, so at least five tenants stay due throughout.
    first = 20;
    last = measure_events.size() - 20;
    per_event = rate_of(measure_events, first, last);
    begin
      int command_first;
      int command_last;
      command_first = -1;
      command_last = -1;
      foreach (measure_commands[k]) begin
        if (command_first < 0 && measure_commands[k] >= measure_events[first])
          command_first = k;
        if (measure_commands[k] <= measure_events[last])
          command_last = k;
      end
      per_command = rate_of(measure_commands, command_first, command_last);
      $display("workload: %0d events and %0d commands between cycles %0d and %0d",
               last - first, command_last - command_first, measure_events[first], measure_events[last]);
    end
    $display("FIGURE cycles_per_command %0.3f", per_command);
    $display("FIGURE cycles_per_event %0.3f", per_event);
    drain_and_check(3000, "workload");
  endtask

  // Latency without contention, one timer at a time over every tenant and both slot phases.
  task automatic test_latency();
    logic [15:0] handle;
    tmr_timer timer;
    latency_on = 1;
    for (int t = 0; t < TENANTS; t++) begin
      if (!tenant_exists(t))
        continue;
      arm_expect(t, ahead(24 + (t % 2)), handle, timer, "latency");
      wait_timer_end(timer, 200, "latency");
      wait_cycles(4 + (t % 3));
    end

    // Deadline already due into an empty tenant, and three cancelled timers ahead.
    for (int t = 0; t < 4; t++) begin
      arm_expect(tenant_of(t, 5), ahead(-100), handle, timer, "latency past");
      wait_timer_end(timer, 200, "latency past");
    end
    for (int count = 1; count <= 3; count++) begin
      logic [15:0] ahead_handles[$];
      logic [27:0] deadline;
      tmr_timer live_timer;
      ahead_handles.delete();
      deadline = ahead(150);
      for (int k = 0; k < count; k++) begin
        tmr_timer cancelled;
        arm_expect(tenant_of(count, 2), deadline, handle, cancelled, "latency tombstones");
        ahead_handles.push_back(handle);
      end
      arm_expect(tenant_of(count, 2), deadline, handle, live_timer, "latency tombstones");
      foreach (ahead_handles[k]) begin
        logic [15:0] response;
        bit hit;
        cancel_now(ahead_handles[k], response, hit);
        expect_true(hit, "latency tombstones: cancel refused");
      end
      wait_timer_end(live_timer, 300, "latency tombstones");
    end
    latency_on = 0;
    $display("FIGURE arm_latency_max %0d", arm_latency_max);
    $display("FIGURE expiry_latency_max %0d", expiry_latency_max);
    expect_true(arm_latency_max <= ARM_LATENCY_LIMIT,
                $sformatf("arm latency %0d is over %0d", arm_latency_max, ARM_LATENCY_LIMIT));
    expect_true(expiry_latency_max <= EXPIRY_LATENCY_LIMIT,
                $sformatf("expiry latency %0d is over %0d", expiry_latency_max, EXPIRY_LATENCY_LIMIT));
    drain_and_check(500, "latency");
  endtask

  // Lowest index that the next arm of a quiet tenant must get, or -1 while a release or
  // purge could still change it.
  function automatic int next_index(int tenant);
    for (int i = 0; i < INDEX_COUNT; i++) begin
      int view;
      view = model.index_view(tenant, i, cycle);
      if (view == 0)
        return i;
      if (view == 2)
        return -1;
    end
    return -1;
  endfunction

  // One arm whose stored cookie code gets the mask's bits inverted, and the status that its
  // event must carry. Code bits [31:0] hold the cookie and [38:32] the check bits.
  task automatic ecc_case(int tenant, logic [38:0] mask, logic [1:0] outcome);
    logic [15:0] handle;
    tmr_timer timer;
    int index;
    index = next_index(tenant);
    expect_true(index >= 0, $sformatf("ecc: next index of tenant %0d is not known", tenant));
    tmr_fault_pkg::cookie_upset_address = {tenant[3:0], index[6:0]};
    tmr_fault_pkg::cookie_upset_mask = mask;
    tmr_fault_pkg::cookie_upset_armed = (mask != '0);
    arm_expect(tenant, ahead(30), handle, timer, "ecc");
    expect_true(handle[6:0] == index[6:0], $sformatf("ecc: arm took index %0d, not %0d", handle[6:0], index));
    timer.ecc_expected = outcome;
    wait_timer_end(timer, 400, "ecc");
    expect_true(!tmr_fault_pkg::cookie_upset_armed,
                $sformatf("ecc: the cookie of tenant %0d index %0d was never written", tenant, index));
  endtask

  // Cookie upsets in both macros and every partition: each code bit alone is corrected, and
  // pairs of data and check bits are uncorrectable. A clean write after an upset reads clean.
  task automatic test_ecc();
    int tenants[6] = '{3, 19, 8, 26, 13, 29};
    for (int bit_index = 0; bit_index < 39; bit_index++)
      ecc_case(tenants[bit_index % 6], 39'(1) << bit_index, ECC_CORRECTED);
    ecc_case(tenants[0], 39'h00_0000_0003, ECC_UNCORRECTABLE);
    ecc_case(tenants[1], 39'h40_0002_0000, ECC_UNCORRECTABLE);
    ecc_case(tenants[2], 39'h41_0000_0000, ECC_UNCORRECTABLE);
    ecc_case(tenants[0], 39'h00_0000_0000, ECC_CLEAN);
    expect_true(model.ecc_corrected == 39 && model.ecc_uncorrectable == 3,
                $sformatf("ecc: %0d corrected and %0d uncorrectable events, expected 39 and 3",
                          model.ecc_corrected, model.ecc_uncorrectable));
    check_counters("ecc");
  endtask

  // Dense heaps: two tenants a partition, each near its 127 timers, with random deadlines,
  // bursts of back-to-back commands to one tenant while it expires, and cancels of random
  // live timers that leave tombstones deep in the heap.
  task automatic heap_stress(int rounds);
    int tenants[12] = '{0, 1, 2, 3, 4, 5, 8, 11, 17, 20, 26, 29};
    for (int round = 0; round < rounds; round++) begin
      foreach (tenants[j]) begin
        int tenant;
        int burst;
        tenant = tenants[(j + round) % 12];
        burst = $urandom_range(1, 4);
        for (int k = 0; k < burst; k++) begin
          if (model.live_in_tenant(tenant) > 8 && $urandom_range(0, 4) == 0) begin
            tmr_timer victim;
            victim = model.live[tenant][$urandom_range(0, model.live_in_tenant(tenant) - 1)];
            if (!may_be_due(victim))
              void'(send_cancel(make_handle(victim.gen, tenant, victim.index)));
          end else if (model.live_in_tenant(tenant) < 118) begin
            void'(send_arm(tenant, ahead(longint'($urandom_range(60, 2500)))));
          end
        end
        while (cmd_queue.size() > 2)
          @(negedge clk);
      end
    end
  endtask

  // Ticks ahead for a far timer, spread evenly over the exponent, so that near and far
  // deadlines differ in every upper bit somewhere in the heap.
  function automatic longint far_ahead();
    int exponent;
    exponent = $urandom_range(10, 25);
    return (64'sd1 <<< exponent) + longint'($urandom_range(0, (1 << exponent) - 1));
  endfunction

  // Heaps of far timers with near timers arriving in bursts, some cancelled: a compare that
  // goes wrong on an upper bit buries a near timer under a far one, and it never expires.
  task automatic wide_heaps(int far_count, int rounds);
    int tenants[8] = '{0, 1, 2, 3, 4, 5, 14, 21};
    for (int k = 0; k < far_count; k++)
      foreach (tenants[j])
        void'(send_arm(tenants[j], ahead(far_ahead())));
    wait_quiet();
    for (int round = 0; round < rounds; round++) begin
      foreach (tenants[j]) begin
        int burst;
        burst = $urandom_range(1, 5);
        for (int b = 0; b < burst; b++)
          void'(send_arm(tenants[j], ahead($urandom_range(0, 7) == 0 ? -2 : longint'($urandom_range(10, 300)))));
        if ($urandom_range(0, 3) == 0 && model.live_in_tenant(tenants[j]) > far_count) begin
          tmr_timer victim;
          victim = model.live[tenants[j]][$urandom_range(0, model.live_in_tenant(tenants[j]) - 1)];
          if (!may_be_due(victim))
            void'(send_cancel(make_handle(victim.gen, tenants[j], victim.index)));
        end
        while (cmd_queue.size() > 2)
          @(negedge clk);
      end
      wait_cycles($urandom_range(0, 40));
    end
    wait_cycles(400);
    cancel_far_timers(1000);
    wait_quiet();
  endtask

  function automatic bit may_be_due(tmr_timer timer);
    return timer.deadline_lo <= tick_now_hi() + 40;
  endfunction

  // Exact credit counts: after a core reset the period count starts with the tick, so the
  // reloads fall at known cycles. Four capped tenants with a backlog each get exactly their
  // weight in every period. The first period's credit comes with the image that the core
  // takes after the reset, before cmd_ready rises.
  task automatic credit_exact();
    int tenants[$] = '{1, 10, 19, 28};
    int weights[4] = '{5, 6, 7, 8};
    int backlog;
    longint period;
    longint start;
    int serials[4][$];
    foreach (serials[j])
      serials[j].delete();
    period = 150;
    backlog = 40;
    ahb_write(ADDR_CREDIT_PERIOD, 32'(period));
    foreach (tenants[j])
      ahb_write(ADDR_WEIGHT + 12'(4 * tenants[j]), 32'(weights[j]));
    wait_image();
    core_reset_pulse(CORE_RESET_MIN);
    wait_ready_after_reset();
    start = model.epoch_cycle;
    for (int k = 0; k < backlog; k++)
      foreach (tenants[j]) begin
        int serial;
        serial = send_arm(tenants[j], ahead(-1));
        serials[j].push_back(serial);
      end
    foreach (serials[j])
      expect_true(serials[j].size() == backlog, "bench: serials per tenant");
    wait_quiet();
    drain(int'(period) * 10);
    foreach (tenants[j]) begin
      int counts[16];
      int left;
      foreach (counts[k])
        counts[k] = 0;
      foreach (serials[j][k]) begin
        tmr_timer timer;
        longint slot;
        timer = timer_of[serials[j][k]];
        expect_true(timer != null, "credit: arm refused");
        slot = (timer.end_cycle - start - 7) / period;
        if (slot < 16)
          counts[slot]++;
      end
      left = backlog;
      for (int k = 0; k < 16; k++) begin
        int expected;
        expected = (left < weights[j]) ? left : weights[j];
        expect_true(counts[k] == expected, $sformatf("credit: tenant %0d weight %0d had %0d events in period %0d, expected %0d",
                                                     tenants[j], weights[j], counts[k], k, expected));
        left -= expected;
      end
    end

    // Period 0 reloads at every tick, so every grant takes its credit in a reload cycle and
    // a weight of 1 never holds a tenant back.
    ahb_write(ADDR_CREDIT_PERIOD, 32'd0);
    foreach (tenants[j])
      ahb_write(ADDR_WEIGHT + 12'(4 * tenants[j]), 32'd1);
    wait_image();
    backlog = 12;
    foreach (serials[j]) begin
      serials[j].delete();
      for (int k = 0; k < backlog; k++)
        serials[j].push_back(send_arm(tenants[j], ahead(-1)));
    end
    wait_quiet();
    drain(1000);
    foreach (tenants[j]) begin
      longint first;
      longint last;
      first = timer_of[serials[j][0]].end_cycle;
      last = first;
      foreach (serials[j][k]) begin
        tmr_timer timer;
        timer = timer_of[serials[j][k]];
        expect_true(timer != null, "credit: arm refused");
        if (timer.end_cycle < first)
          first = timer.end_cycle;
        if (timer.end_cycle > last)
          last = timer.end_cycle;
      end
      expect_true(last - first <= 16 * (backlog - 1),
                  $sformatf("credit: tenant %0d with weight 1 and a reload every tick took %0d cycles for %0d events",
                            tenants[j], last - first, backlog));
    end
    credit_defaults(tenants);
  endtask

  // Arms into tenants that are expiring, so pops and arms of one tenant meet in adjacent
  // slots, with deadlines close together.
  task automatic heap_churn(int per_tenant, int spread);
    int tenants[4] = '{2, 9, 19, 28};
    for (int k = 0; k < per_tenant; k++)
      foreach (tenants[j]) begin
        int burst;
        burst = $urandom_range(1, 6);
        for (int b = 0; b < burst; b++)
          if (model.live_in_tenant(tenants[j]) < 118)
            void'(send_arm(tenants[j], ahead($urandom_range(0, 9) == 0 ? -3 : longint'($urandom_range(6, spread)))));
        while (cmd_queue.size() > 2)
          @(negedge clk);
      end
  endtask

  // A new weight loads its credit when the core takes the image. A due timer for each credit
  // takes it, so that the tenant then waits for a reload.
  task automatic spend_credit(int tenant, int count, int limit_cycles);
    int serials[$];
    serials.delete();
    for (int k = 0; k < count; k++)
      serials.push_back(send_arm(tenant, ahead(-1)));
    foreach (serials[k]) begin
      logic [15:0] handle;
      wait_response(serials[k], handle);
      expect_true(timer_of[serials[k]] != null, $sformatf("spending credit: arm of tenant %0d refused with %h", tenant, handle));
      wait_timer_end(timer_of[serials[k]], limit_cycles, "spending credit");
    end
  endtask

  // Tenants held back by credit all become eligible at one reload, each with one overdue
  // timer. The grant stage sees the best two of each partition, so the grants of one
  // partition follow the deadlines, and with one tenant a partition so do all grants.
  task automatic grant_order(bit one_per_partition);
    int tenants[$];
    int order[$];
    tmr_timer timers[$];
    logic [15:0] handle;
    longint period;
    logic [27:0] base;
    tenants.delete();
    order.delete();
    timers.delete();
    period = 1200;
    for (int t = 0; t < TENANTS; t++)
      if (tenant_exists(t) && (!one_per_partition || t % 8 == $urandom_range(0, TENANTS_PER_PART - 1)))
        tenants.push_back(t);
    foreach (tenants[j])
      order.push_back(j);
    order.shuffle();
    credit_restart(period, tenants, 1);
    foreach (tenants[j])
      spend_credit(tenants[j], 1, 2 * int'(period) + 400);
    base = ahead(60);
    foreach (tenants[j]) begin
      tmr_timer timer;
      arm_expect(tenants[j], base + 28'(30 * order[j] + $urandom_range(0, 20)), handle, timer, "grant order");
      timers.push_back(timer);
    end
    foreach (timers[j])
      wait_timer_end(timers[j], int'(period) + 400, "grant order");
    foreach (timers[j])
      foreach (timers[k])
        if (timers[j].deadline_lo < timers[k].deadline_lo &&
            (one_per_partition || timers[j].tenant / 8 == timers[k].tenant / 8))
          expect_true(timers[j].end_cycle < timers[k].end_cycle,
                      $sformatf("grant order at a reload: %s left after %s", model.describe(timers[j]),
                                model.describe(timers[k])));
    credit_defaults(tenants);
  endtask

  // Five tenants of one partition have a backlog each and the credit for it, so that
  // partition takes a pop in nearly every slot. A sixth tenant there has its root cancelled
  // meanwhile: the purge must still get a slot, and a later arm finds the index free.
  task automatic purge_under_pops(int partition);
    int busy[$];
    int quiet;
    tmr_timer far;
    tmr_timer probe;
    logic [15:0] handle;
    logic [15:0] response;
    bit hit;
    longint period;
    busy.delete();
    period = 900;
    for (int local_tenant = 0; local_tenant < TENANTS_PER_PART - 1; local_tenant++)
      busy.push_back(tenant_of(partition, local_tenant));
    quiet = tenant_of(partition, TENANTS_PER_PART - 1);
    credit_restart(period, busy, 80);
    arm_expect(quiet, ahead(30000), handle, far, "purge under pops");
    for (int k = 0; k < 60; k++)
      foreach (busy[j])
        void'(send_arm(busy[j], ahead(-1)));
    wait_quiet();
    `TMR_WAIT_WHILE(model.live_count() > 60 * busy.size() + 1 - 20, int'(period) + 400,
                    "purge under pops: the backlog does not expire")
    cancel_now(handle, response, hit);
    expect_true(hit, "purge under pops: cancel refused");
    wait_cycles(PURGE_BOUND + PURGE_CYCLES * model.tombs_in_partition(partition) + 20);
    expect_true(model.live_count() > 100, "purge under pops: the backlog ran dry too early");
    arm_expect(quiet, ahead(30000), handle, probe, "purge under pops");
    expect_true(probe.index == far.index,
                $sformatf("purge under pops: the arm after the cancelled root got index %0d, not %0d",
                          probe.index, far.index));
    drain(4000);
    credit_defaults(busy);
  endtask

  // Live timers and tombstones alternate in deadline order and come due together, so each
  // pop is followed by a purge of the same tenant.
  task automatic tomb_weave(int per_tenant, int spread);
    int tenants[10] = '{0, 1, 2, 3, 4, 5, 9, 16, 19, 27};
    // An array of queues is sized to a power of two: Verilator 5.046 mixes up the queues of
    // an array of any other size.
    int serials[16][$];
    logic [27:0] base;
    foreach (serials[j])
      serials[j].delete();
    base = ahead(2 * 10 * per_tenant + 2 * 5 * per_tenant + 600);
    for (int k = 0; k < per_tenant; k++)
      foreach (tenants[j]) begin
        int serial;
        serial = send_arm(tenants[j], base + 28'($urandom_range(0, spread)));
        serials[j].push_back(serial);
      end
    foreach (tenants[j])
      expect_true(serials[j].size() == per_tenant, "bench: serials per tenant");
    wait_quiet();
    foreach (tenants[j]) begin
      tmr_timer sorted[$];
      sorted.delete();
      foreach (serials[j][k])
        if (timer_of[serials[j][k]] != null)
          sorted.push_back(timer_of[serials[j][k]]);
      sorted.sort() with (item.deadline_lo);
      foreach (sorted[k])
        if (k % 2 == 1)
          void'(send_cancel(make_handle(sorted[k].gen, sorted[k].tenant, sorted[k].index)));
    end
    wait_quiet();
    expect_true(tick_now_hi() < longint'(base), $sformatf("tombstone weave: cancels done at tick %0d, deadlines from %0d", tick_now_hi(), base));
  endtask

  // Near timers share their heaps with far ones that lie a few ticks past a multiple of 2^b.
  // The far timer has the smaller low bits, so only bits b and up put the near one first. A
  // compare that reads those bits as equal leaves a near timer under a far one, and the near
  // timers of that tenant then leave out of order. The far timers stay from round to round
  // and are cancelled at the end.
  task automatic boundary_heaps(int rounds, int far_count, int near_count, int spread);
    int tenants[$];
    tenants.delete();
    for (int t = 0; t < TENANTS; t++)
      if (tenant_exists(t))
        tenants.push_back(t);

    for (int round = 0; round < rounds; round++) begin
      longint base;
      longint deadlines[TENANTS][$];
      bit is_near[TENANTS][$];
      int near_serials[$];
      near_serials.delete();
      base = tick_now_hi() + 2 * (far_count + near_count) * tenants.size() + 100;

      // Shuffled arms
      foreach (tenants[j]) begin
        int order[$];
        int tenant;
        tenant = tenants[j];
        order.delete();
        for (int k = 0; k < far_count + near_count; k++)
          order.push_back(k);
        order.shuffle();
        deadlines[tenant].delete();
        is_near[tenant].delete();
        foreach (order[k]) begin
          if (order[k] < far_count) begin
            int b;
            b = $urandom_range(14, 25);
            deadlines[tenant].push_back(((((base + 16384) >> b) + 1) << b) + longint'($urandom_range(0, 7)));
            is_near[tenant].push_back(0);
          end else begin
            deadlines[tenant].push_back(base + longint'($urandom_range(0, spread)));
            is_near[tenant].push_back(1);
          end
        end
      end
      for (int k = 0; k < far_count + near_count; k++)
        foreach (tenants[j]) begin
          int serial;
          serial = send_arm(tenants[j], 28'(deadlines[tenants[j]][k]));
          if (is_near[tenants[j]][k])
            near_serials.push_back(serial);
        end
      wait_quiet();
      expect_true(tick_now_hi() < base, $sformatf("boundary: arms done at tick %0d, near deadlines from %0d",
                                                  tick_now_hi(), base));

      foreach (near_serials[k]) begin
        tmr_timer timer;
        timer = timer_of[near_serials[k]];
        expect_true(timer != null, $sformatf("boundary: arm refused with %h", response_of[near_serials[k]]));
        wait_timer_end(timer, spread + 4000, "boundary");
      end
    end
  endtask

  task automatic test_boundary();
    boundary_heaps(8, 12, 20, 200);
    drain_and_check(5000, "boundary");
  endtask

  // Grants in flight, a full FIFO, and commands to one partition while two others are due.
  task automatic test_heap();
    int tenants[6] = '{0, 9, 18, 27, 4, 13};
    logic [15:0] handle;
    tmr_timer timer;
    logic [27:0] deadline;
    logic [31:0] level;
    longint expiries_before;

    // A due root with its successor 1,000 ticks later: a second grant must not expire it.
    deadline = ahead(200);
    foreach (tenants[j]) begin
      void'(send_arm(tenants[j], deadline));
      void'(send_arm(tenants[j], deadline + 28'd1000));
    end
    wait_quiet();
    while (tick_now_hi() < longint'(deadline) + 100)
      @(negedge clk);
    drain(1500);

    // FIFO full with evt_ready low and six due tenants: nothing lost or repeated.
    ready_policy = READY_LOW;
    expiries_before = model.expiries;
    for (int k = 0; k < 50; k++)
      foreach (tenants[j])
        void'(send_arm(tenants[j], ahead(-5)));
    wait_quiet();
    wait_cycles(300);
    ahb_read(ADDR_FIFO_LEVEL, level);
    expect_true(level[8:0] == FIFO_DEPTH, $sformatf("FIFO_LEVEL reads %0d with evt_ready low, expected 256", level[8:0]));
    expect_true(model.expiries == expiries_before, "events left with evt_ready low");
    ready_at_random(30);
    wait_cycles(200);
    ready_policy = READY_HIGH;
    drain(2000);

    // Commands stream to partition 0 while tenants in partitions 1 and 2 are due.
    deadline = ahead(900);
    for (int k = 0; k < 40; k++)
      for (int j = 0; j < 3; j++) begin
        void'(send_arm(tenant_of(1, j), deadline + 28'(k % 4)));
        void'(send_arm(tenant_of(2, j + 1), deadline + 28'(k % 4)));
      end
    wait_quiet();
    stream_tenants = '{0, 1, 2, 3, 4, 5};
    stream_period = 0;
    stream_stale = 1;
    measure_stream(longint'(deadline), 200);
    stream_stale = 0;
    begin
      real per_event;
      real per_command;
      per_event = rate_of(measure_events, 10, 190);
      per_command = rate_of(measure_commands, 10, measure_commands.size() - 10);
      $display("heap: one-partition commands %0.3f cycles each, events %0.3f cycles each", per_command, per_event);
      expect_true(per_event <= 2.0, $sformatf("events every %0.3f cycles under commands to one partition", per_event));
      expect_true(per_command <= 2.0, $sformatf("commands every %0.3f cycles to one partition", per_command));
      expect_true(arm_latency_max <= ARM_LATENCY_LIMIT, "arm latency over its bound");
    end
    drain_and_check(2000, "one partition");

    heap_stress(110);
    drain_and_check(4000, "dense heaps");
    heap_churn(60, 300);
    heap_churn(60, 3000);
    drain_and_check(4000, "arms into expiring tenants");
    grant_order(0);
    grant_order(1);
    grant_order(1);
    grant_order(1);
    grant_order(0);
    for (int partition = 0; partition < PARTS; partition++)
      purge_under_pops(partition);
    tomb_weave(100, 300);
    tomb_weave(100, 3000);
    drain_and_check(4000, "tombstones between live timers");

    // Deadlines spread over 2^16 ticks, so the heap compares deadlines that differ in their
    // upper bits too, with arms into the expiring tenants all along.
    tomb_weave(100, 65000);
    heap_churn(40, 65000);
    drain_and_check(70000, "deadlines far apart");
    credit_exact();
    check_counters("heap");
  endtask

  // Tombstones at a root, the weight rule with tombstones, a cancel of the root, the race
  // of a pop in flight with a purge, and commands to a due tenant.
  task automatic test_tombstone();
    int root_leads[5] = '{4, 10, 20, 30, 50};
    logic [15:0] handle;
    logic [15:0] response;
    bit hit;
    tmr_timer timer;
    tmr_timer live_timer;
    logic [27:0] deadline;

    // One to three tombstones ahead of a live timer, cancelled 24 and 40 cycles before it
    // comes due.
    for (int count = 1; count <= 3; count++)
      for (int lead = 24; lead <= 40; lead += 16) begin
        int serials[$];
        int live_serial;
        int tenant;
        serials.delete();
        tenant = tenant_of(count, lead / 16);
        deadline = ahead(120);
        for (int k = 0; k < count; k++)
          serials.push_back(send_arm(tenant, deadline - 28'd1));
        live_serial = send_arm(tenant, deadline);
        wait_quiet();
        live_timer = timer_of[live_serial];
        expect_true(live_timer != null, "tombstones ahead: arm refused");
        while (tick_now_hi() < longint'(deadline) - lead - 2 * count)
          @(negedge clk);
        foreach (serials[k])
          serials[k] = send_cancel(response_of[serials[k]]);
        wait_quiet();
        foreach (serials[k])
          expect_true(cancel_hit_of[serials[k]], "tombstones ahead: cancel refused");
        expect_latency(live_timer, EXPIRY_LATENCY_LIMIT, $sformatf("%0d tombstones ahead", count));
      end
    check_counters("tombstones ahead");

    // Cancel of the root with a live timer behind it, 4 to 50 cycles before it comes due.
    // The bound of 20 holds for cancels 20 or more cycles ahead.
    foreach (root_leads[j]) begin
      tmr_timer root;
      logic [15:0] root_handle;
      int lead;
      lead = root_leads[j];
      deadline = ahead(90);
      arm_expect(5, deadline - 28'd1, root_handle, root, "root cancel");
      arm_expect(5, deadline, handle, live_timer, "root cancel");
      while (tick_now_hi() < longint'(deadline) - 3 - lead)
        @(negedge clk);
      cancel_now(root_handle, response, hit);
      expect_true(hit, "root cancel refused");
      if (lead >= 20)
        expect_latency(live_timer, EXPIRY_LATENCY_LIMIT, $sformatf("root cancelled %0d cycles ahead", lead));
      else
        wait_timer_end(live_timer, 200, "root cancel");
    end
    check_counters("root cancel");

    // Pop in flight against a purge: the root is cancelled around its deadline, with its
    // successor 1,000 ticks later. Nothing may expire early.
    for (int offset = -8; offset <= 8; offset++) begin
      tmr_timer root;
      tmr_timer next;
      logic [15:0] root_handle;
      logic [15:0] next_handle;
      int tenant;
      tenant = tenant_of((offset + 8) % 4, 5);
      deadline = ahead(40);
      arm_expect(tenant, deadline, root_handle, root, "pop and purge");
      arm_expect(tenant, deadline + 28'd1000, next_handle, next, "pop and purge");
      while (tick_now_hi() < longint'(deadline) + offset)
        @(negedge clk);
      cancel_now(root_handle, response, hit);
      wait_cycles(60);
      expect_true(next.state == TIMER_LIVE, "pop and purge: the successor ended early");
      cancel_now(next_handle, response, hit);
      expect_true(hit, "pop and purge: the successor's cancel refused");
    end
    check_counters("pop and purge");

    // The same race on deep heaps: two more timers share the root's deadline, so a pop that
    // arrives right behind the purge still expires one and sifts down through a heap of
    // forty later timers.
    for (int offset = -10; offset <= 10; offset++) begin
      tmr_timer root;
      tmr_timer twins[2];
      logic [15:0] root_handle;
      int tenant;
      int serials[$];
      serials.delete();
      tenant = tenant_of((offset + 10) % 4, (offset + 10) / 4 % TENANTS_PER_PART);
      deadline = ahead(160);
      for (int k = 0; k < 40; k++)
        serials.push_back(send_arm(tenant, deadline + 28'(far_ahead() >> 1)));
      arm_expect(tenant, deadline, root_handle, root, "deep race");
      arm_expect(tenant, deadline, handle, twins[0], "deep race");
      arm_expect(tenant, deadline, handle, twins[1], "deep race");
      while (tick_now_hi() < longint'(deadline) + offset)
        @(negedge clk);
      cancel_now(make_handle(root.gen, tenant, root.index), response, hit);
      wait_timer_end(twins[0], 200, "deep race");
      wait_timer_end(twins[1], 200, "deep race");
      cancel_far_timers(100);
    end
    check_counters("deep race");

    // Many such races: four tenants, one a partition, keep forty far timers each, spread
    // over every upper deadline bit, and in
    // every round each has its root cancelled 3 to 10 cycles before its deadline, where the
    // cancel still wins but the pop may already be granted. Timers one to three ticks later
    // sit behind the root, so the compares after the race see deadlines that differ only in
    // their lowest bits.
    begin
      int racers[4];
      for (int p = 0; p < PARTS; p++) begin
        racers[p] = tenant_of(p, p % TENANTS_PER_PART);
        for (int k = 0; k < 40; k++)
          void'(send_arm(racers[p], ahead(far_ahead())));
      end
      wait_quiet();
      for (int round = 0; round < 64; round++) begin
        tmr_timer roots[4];
        tmr_timer twins[4];
        logic [27:0] base;
        base = ahead(40);
        base = base + 28'($urandom_range(0, 1));
        for (int p = 0; p < PARTS; p++) begin
          int steps[3] = '{1, 2, 3};
          tmr_timer other;
          arm_expect(racers[p], base + 28'(24 * p), handle, roots[p], "race storm");
          arm_expect(racers[p], base + 28'(24 * p), handle, twins[p], "race storm");
          steps.shuffle();
          foreach (steps[k])
            void'(send_arm(racers[p], base + 28'(24 * p + steps[k])));
        end
        wait_quiet();
        for (int p = 0; p < PARTS; p++) begin
          while (tick_now_hi() < longint'(base) + 24 * p - 10 + $urandom_range(0, 7))
            @(negedge clk);
          void'(send_cancel(make_handle(roots[p].gen, racers[p], roots[p].index)));
        end
        for (int p = 0; p < PARTS; p++)
          wait_timer_end(twins[p], 300, "race storm");
        wait_cycles(30);
      end
      cancel_far_timers(100);
      wait_quiet();
    end
    check_counters("race storm");

    // Credit with weight 2. Once the credit of the new weight is spent, three due timers find
    // a reload edge. Then, every three periods, two timers ahead of three live ones are
    // cancelled at points up to their deadline. A pop that meets a tombstone returns its
    // credit and no more, so the period holds exactly two events, and the rest follow at the
    // next reloads.
    begin
      int tenant;
      int leads[5] = '{12, 4, 2, 1, 0};
      tmr_timer probe[3];
      tmr_timer lives[3];
      longint reload;
      longint period;
      tenant = 12;
      period = 200;
      ahb_write(ADDR_CREDIT_PERIOD, 32'(period));
      ahb_write(ADDR_WEIGHT + 12'(4 * tenant), 32'd2);
      wait_image();
      spend_credit(tenant, 2, 3 * int'(period) + 100);
      for (int k = 0; k < 3; k++)
        arm_expect(tenant, ahead(-2), handle, probe[k], "credit probe");
      wait_timer_end(probe[2], 3 * int'(period) + 100, "credit probe");
      reload = probe[2].end_cycle - 14;
      expect_true(probe[1].end_cycle < reload - period / 2,
                  "weight 2: three events came within half a credit period");

      foreach (leads[j]) begin
        int serials[$];
        int hits;
        int total;
        longint reload_edge;
        int counts[3];
        int expected[3];
        serials.delete();
        reload_edge = reload + (3 * j + 1) * period;
        deadline = ahead(reload_edge + period / 2 - cycle);
        for (int k = 0; k < 2; k++)
          serials.push_back(send_arm(tenant, deadline - 28'd1));
        for (int k = 0; k < 3; k++)
          arm_expect(tenant, deadline, handle, lives[k], "credit live");
        while (tick_now_hi() < longint'(deadline) - 1 - leads[j])
          @(negedge clk);
        foreach (serials[k])
          serials[k] = send_cancel(response_of[serials[k]]);
        wait_quiet();
        hits = 0;
        foreach (serials[k])
          hits += cancel_hit_of[serials[k]];
        wait_timer_end(lives[2], 3 * int'(period) + 100, "credit live");

        // The two earlier timers go first when their cancels lose.
        counts = '{0, 0, 0};
        for (int k = 0; k < 3; k++)
          for (int p = 0; p < 3; p++)
            if (lives[k].end_cycle >= reload_edge + p * period - 20 && lives[k].end_cycle < reload_edge + (p + 1) * period - 20)
              counts[p]++;
        counts[0] += 2 - hits;
        total = 5 - hits;
        expected[0] = 2;
        expected[1] = (total - 2 < 2) ? total - 2 : 2;
        expected[2] = total - 2 - expected[1];
        expect_true(counts == expected,
                    $sformatf("weight 2, two timers cancelled %0d ticks ahead (%0d hit): %0d, %0d and %0d events in three periods, expected %0d, %0d and %0d",
                              leads[j], hits, counts[0], counts[1], counts[2], expected[0], expected[1], expected[2]));
      end

      // Weight 1 with a cancelled root ahead of a live timer: no wait for a reload.
      ahb_write(ADDR_WEIGHT + 12'(4 * tenant), 32'd1);
      wait_image();
      wait_cycles(int'(period) + 40);
      deadline = ahead(80);
      arm_expect(tenant, deadline - 28'd1, handle, timer, "weight 1 root");
      arm_expect(tenant, deadline, handle, live_timer, "weight 1 root");
      cancel_now(make_handle(timer.gen, tenant, timer.index), response, hit);
      expect_true(hit, "weight 1 root cancel refused");
      expect_latency(live_timer, EXPIRY_LATENCY_LIMIT, "weight 1 with a cancelled root");
      ahb_write(ADDR_WEIGHT + 12'(4 * tenant), 32'd0);
      ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
      wait_image();
    end

    // Commands to a due tenant every 8 cycles do not hold it back, and refusals do not
    // leave it masked.
    for (int round = 0; round < 3; round++) begin
      int tenant;
      tenant = tenant_of(round, 3);
      deadline = ahead(60);
      arm_expect(tenant, deadline, handle, live_timer, "commands to a due tenant");
      fork
        begin
          while (live_timer.state == TIMER_LIVE) begin
            case ($urandom_range(0, 2))
              0: void'(send_arm(tenant, ahead((64'sd1 <<< 26) + 1000)));
              1: void'(send_cancel(make_handle(3, tenant, 126)));
              default: void'(send_arm(tenant, ahead(6000)));
            endcase
            wait_cycles(8);
          end
        end
      join_none
      expect_latency(live_timer, EXPIRY_LATENCY_LIMIT, "commands to a due tenant");
      wait_cycles(12);
      wait_quiet();
    end
    drain_and_check(3000, "tombstone");
  endtask

  // Window rules, handles and generations, refusals.
  task automatic test_window();
    logic [15:0] handle;
    logic [15:0] first_handle;
    logic [15:0] response;
    bit hit;
    tmr_timer timer;
    tmr_timer far_timer;
    tmr_timer past_timer;
    int serial;

    // A cancel of a handle that was never armed, right after reset.
    cancel_now(make_handle(0, 5, 5), response, hit);
    expect_true(response === make_refusal(REFUSE_STALE, 5), "cancel of a never-armed handle was not refused");
    cancel_now(make_handle(0, 5, 127), response, hit);
    expect_true(!hit, "cancel of index 127 was not refused");

    // Bad opcodes and missing tenants.
    serial = send({13'd0, 16'd0, 32'd1, ahead(50), 5'd3, 2'd0});
    wait_response(serial, response);
    serial = send({13'd0, make_handle(0, 3, 0), 32'd1, ahead(50), 5'd17, 2'd3});
    wait_response(serial, response);
    if (TENANTS_PER_PART < 8) begin
      serial = send_arm(8 + TENANTS_PER_PART, ahead(50));
      wait_response(serial, response);
      expect_true(response === make_refusal(REFUSE_NO_TENANT, 8 + TENANTS_PER_PART), "arm to a missing tenant");
      serial = send_cancel(make_handle(0, 31, 0));
      wait_response(serial, response);
      expect_true(response === make_refusal(REFUSE_NO_TENANT, 31), "cancel in a missing tenant");
      serial = send({13'd0, 16'd0, 32'd1, ahead(-1), 5'd31, 2'd0});
      wait_response(serial, response);
      expect_true(response === make_refusal(REFUSE_OPCODE, 31), "bad opcode to a missing tenant");
    end

    // The far edge of the window, and a deadline half way round that reads as past.
    arm_expect(20, ahead((64'sd1 <<< 26) - 16), handle, far_timer, "window edge");
    serial = send_arm(20, ahead((64'sd1 <<< 26) + 16));
    wait_response(serial, response);
    expect_true(response === make_refusal(REFUSE_WINDOW, 20), "arm beyond 2^26 was not refused");
    arm_expect(20, ahead((64'sd1 <<< 27) + 16), handle, past_timer, "half way round");
    wait_timer_end(past_timer, 100, "a deadline half way round must be stored as now");
    expect_true(far_timer.state == TIMER_LIVE, "the far timer ended");
    cancel_now(make_handle(far_timer.gen, 20, far_timer.index), response, hit);
    expect_true(hit, "cancel of the far timer refused");

    // Nine rounds on one index: cancels and expiries each use one generation, and the
    // first handle is stale afterwards.
    for (int round = 0; round < 9; round++) begin
      arm_expect(21, ahead(round % 2 == 0 ? 500 : -3), handle, timer, "generations");
      expect_true(handle[6:0] == 0, $sformatf("generations: round %0d got index %0d", round, handle[6:0]));
      expect_true(handle[15:12] == round, $sformatf("generations: round %0d got generation %0d", round, handle[15:12]));
      if (round == 0)
        first_handle = handle;
      if (round % 2 == 0) begin
        cancel_now(handle, response, hit);
        expect_true(hit, "generations: cancel refused");
      end else begin
        wait_timer_end(timer, 100, "generations");
      end
      wait_cycles(PURGE_BOUND + 20);
    end
    cancel_now(first_handle, response, hit);
    expect_true(!hit, "generations: a stale cancel of the first handle hit");

    // Sixteen quick expiries with evt_ready low: no handle repeats while its event waits,
    // and a cancel of the first handle is refused.
    begin
      logic [15:0] handles[16];
      tmr_timer timers[16];
      logic [31:0] level;
      ready_policy = READY_LOW;
      for (int k = 0; k < 16; k++) begin
        arm_expect(28, ahead(-1), handles[k], timers[k], "undelivered");
        wait_cycles(30);
      end
      arm_expect(28, ahead(5000), handle, timer, "undelivered");
      for (int k = 0; k < 16; k++)
        expect_true(handle != handles[k], "a handle repeats while its event is undelivered");
      cancel_now(handles[0], response, hit);
      expect_true(!hit, "cancel of an expired handle with its event undelivered hit");
      wait_cycles(image_settle + 10);
      ahb_read(ADDR_FIFO_LEVEL, level);
      expect_true(level[8:0] == 16, $sformatf("FIFO_LEVEL reads %0d, expected 16", level[8:0]));
      ready_policy = READY_HIGH;
      for (int k = 0; k < 16; k++)
        wait_timer_end(timers[k], 200, "undelivered");
      cancel_now(handle, response, hit);
      expect_true(hit, "cancel of the live timer refused");
    end

    // Every tenant fills up and refuses the 128th arm. Every cancel hits, and once the
    // tombstones are gone the tenants fill again, this time with due timers.
    begin
      int full_tenants[$];
      int serials[TENANTS][$];
      full_tenants.delete();
      for (int t = 0; t < TENANTS; t++)
        if (tenant_exists(t))
          full_tenants.push_back(t);
      for (int k = 0; k < INDEX_COUNT + 1; k++)
        foreach (full_tenants[j]) begin
          int serial;
          serial = send_arm(full_tenants[j], ahead(20000 + k));
          serials[j].push_back(serial);
        end
      foreach (full_tenants[j])
        expect_true(serials[j].size() == INDEX_COUNT + 1, "bench: serials per tenant");
      wait_quiet();
      foreach (full_tenants[j]) begin
        expect_true(response_of[serials[j][INDEX_COUNT]] === make_refusal(REFUSE_FULL, full_tenants[j]),
                    $sformatf("the 128th arm answered %h", response_of[serials[j][INDEX_COUNT]]));
      end
      for (int k = INDEX_COUNT - 1; k >= 0; k--)
        foreach (full_tenants[j])
          void'(send_cancel(response_of[serials[j][k]]));
      wait_quiet();
      wait_purges("full tenants");
      for (int k = 0; k < INDEX_COUNT; k++)
        foreach (full_tenants[j])
          void'(send_arm(full_tenants[j], ahead(-1)));
      wait_quiet();
    end
    wide_heaps(50, 60);
    drain_and_check(1000, "window");
  endtask

  // Due timers of partition 3 among the stale roots of tenant 28, which takes a command in
  // every slot. The timers arrive in the stream and must take turns with the purges.
  task automatic due_under_stale_roots();
    int due;
    int serials[$];
    longint previous;
    int longest;
    longint limit;
    due = tenant_of(3, 2);
    root_stream_start(tenant_of(3, 4), 100);
    wait_cycles(200);
    for (int k = 0; k < 20; k++) begin
      while (cmd_queue.size() > 1)
        @(negedge clk);
      serials.push_back(send_arm(due, ahead(-1)));
      wait_cycles(4);
    end
    limit = cycle + 3000;
    foreach (serials[k]) begin
      logic [15:0] handle;
      wait_response(serials[k], handle);
      expect_true(timer_of[serials[k]] != null, $sformatf("due under stale roots: arm refused with %h", handle));
    end
    previous = -1;
    longest = 0;
    foreach (serials[k]) begin
      tmr_timer timer;
      timer = timer_of[serials[k]];
      wait_timer_end(timer, int'(limit - cycle), $sformatf("due timer %0d of 20 under stale roots of tenant 28", k + 1));
      if (previous >= 0 && timer.end_cycle - previous > longest)
        longest = int'(timer.end_cycle - previous);
      previous = timer.end_cycle;
    end
    $display("fairness: 20 due timers under stale roots in %0d cycles, at most %0d cycles apart",
             previous - timer_of[serials[0]].response_cycle, longest);
    expect_true(longest <= REGRANT_CYCLES + 2 * GRANT_SLOTS_MAX,
                $sformatf("due timers under stale roots: events %0d cycles apart, over %0d slots after the earliest next grant",
                          longest, GRANT_SLOTS_MAX));
    root_stream_stop();
  endtask

  // A cancelled root of tenant 8p+1 behind the ever stale roots of tenant 8p, which takes a
  // command in every slot. The purge must reach tenant 8p+1, and its live timer then expire.
  // Far arms to tenant 8p+1 find the cancelled root's index free once it is purged. They go
  // out one at a time, so a purge is seen up to PROBE_CYCLES late. With a purge waiting all
  // along, every fifth slot carries no command.
  localparam int PROBE_CYCLES = 24;

  task automatic purge_beside_stale_roots(int partition);
    int other;
    int serial;
    int live_serial;
    logic [15:0] handle;
    logic [15:0] response;
    tmr_timer root;
    tmr_timer live_timer;
    longint cancelled;
    longint purged;
    real per_command;
    other = tenant_of(partition, 1);
    root_stream_start(tenant_of(partition, 0), 110);
    wait_cycles(40);
    measure_commands.delete();
    measure_on = 1;
    wait_cycles(60);
    serial = send_arm(other, ahead(100));
    live_serial = send_arm(other, ahead(160));
    wait_response(serial, handle);
    wait_response(live_serial, response);
    root = timer_of[serial];
    live_timer = timer_of[live_serial];
    expect_true(root != null && live_timer != null, "purge beside stale roots: arm refused");
    serial = send_cancel(handle);
    wait_response(serial, response);
    expect_true(cancel_hit_of[serial], "purge beside stale roots: cancel refused");
    cancelled = response_cycle_of[serial] - RSP_LATENCY;
    purged = -1;
    while (purged < 0 && live_timer.state == TIMER_LIVE && cycle < cancelled + 2 * PURGE_SLOTS_MAX + PROBE_CYCLES) begin
      int probe;
      probe = send_arm(other, ahead(64'sd1 <<< 20));
      wait_response(probe, response);
      if (timer_of[probe] != null && timer_of[probe].index == root.index)
        purged = timer_of[probe].accept_cycle;
      wait_cycles(6);
    end
    wait_timer_end(live_timer, 160 + 2500,
                   $sformatf("a timer behind a cancelled root beside the stale roots of tenant %0d", tenant_of(partition, 0)));
    measure_on = 0;
    per_command = rate_of(measure_commands, 0, measure_commands.size() - 1);
    $display("fairness: partition %0d, a cancelled root purged within %0d cycles and the timer behind it expired %0d cycles after its deadline, commands every %0.3f cycles",
             partition, purged - cancelled, latency_of(live_timer), per_command);
    expect_true(per_command > 2.45 && per_command < 2.55,
                $sformatf("purge beside stale roots: commands every %0.3f cycles, where one slot in five is empty", per_command));
    expect_true(purged >= 0 && purged - cancelled <= 2 * PURGE_SLOTS_MAX + PROBE_CYCLES,
                $sformatf("purge beside stale roots: the cancelled root of tenant %0d was not purged within %0d slots",
                          other, PURGE_SLOTS_MAX));
    root_stream_stop();
  endtask

  // Command streams to one partition against purges and due timers there, and a tenant
  // starved of credit.
  task automatic test_fairness();
    logic [15:0] handle;
    logic [15:0] response;
    bit hit;
    tmr_timer timer;
    tmr_timer live_timer;
    tmr_timer visible;
    logic [27:0] deadline;

    // In each partition, one tenant's root is cancelled with a due timer behind it, while
    // another tenant there sends a stale cancel every slot. A third tenant has a visible due
    // timer. In the second round the other partitions hold due timers too.
    for (int round = 0; round < 2; round++)
      for (int partition = 0; partition < PARTS; partition++) begin
        int root_tenant;
        root_tenant = tenant_of(partition, (round + 3) % TENANTS_PER_PART);
        deadline = ahead(200);
        arm_expect(root_tenant, deadline, handle, timer, "purge under a stream");
        arm_expect(root_tenant, deadline + 28'd1, handle, live_timer, "purge under a stream");
        arm_expect(tenant_of(partition, 2), deadline + 28'd2, handle, visible, "due under a stream");
        if (round == 1)
          for (int k = 0; k < 60; k++)
            void'(send_arm(tenant_of((partition + 1 + k % 3) % PARTS, k % TENANTS_PER_PART), deadline + 28'(k % 5)));
        wait_quiet();
        stale_stream_tenant = tenant_of(partition, 1);
        stale_stream_on = 1;
        fork
          stale_stream_run();
        join_none
        wait_cycles(20);
        cancel_now(make_handle(timer.gen, root_tenant, timer.index), response, hit);
        expect_true(hit, "purge under a stream: cancel refused");
        while (tick_now_hi() < longint'(deadline))
          @(negedge clk);
        wait_timer_end(live_timer, 150, $sformatf("a purge and a due timer under a command stream to partition %0d", partition));
        wait_timer_end(visible, 150, $sformatf("a due timer under a command stream to partition %0d", partition));
        stale_stream_on = 0;
        drain(1000);
      end

    // Stale roots renewed in every slot
    due_under_stale_roots();
    for (int partition = 0; partition < PARTS; partition++)
      purge_beside_stale_roots(partition);

    // Credit starvation on a short scale: weight 1 and a long period, a root and its
    // successor due together once the credit of the new weight is spent. The successor
    // expires at the next reload.
    begin
      tmr_timer first;
      tmr_timer second;
      tmr_timer third;
      longint period;
      period = 1000;
      ahb_write(ADDR_CREDIT_PERIOD, 32'(period));
      ahb_write(ADDR_WEIGHT + 12'(4 * 13), 32'd1);
      wait_image();
      spend_credit(13, 1, 3 * int'(period) + 100);
      arm_expect(13, ahead(-1), handle, first, "starved");
      arm_expect(13, ahead(-1), handle, second, "starved");
      arm_expect(13, ahead(-1), handle, third, "starved");
      wait_timer_end(third, 3 * int'(period) + 100, "starved successor");
      expect_true(second.end_cycle - first.end_cycle >= period - 40,
                  "weight 1: two events within one period");
      expect_true(third.end_cycle - second.end_cycle >= period - 40 &&
                  third.end_cycle - second.end_cycle <= period + 40,
                  $sformatf("weight 1: reloads %0d cycles apart, period %0d",
                            third.end_cycle - second.end_cycle, period));
      ahb_write(ADDR_WEIGHT + 12'(4 * 13), 32'd0);
      ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
      wait_image();
    end
    drain_and_check(1000, "fairness");
  endtask

  // Random traffic: arms near, far and past, cancels of live, ended and made-up handles,
  // bad opcodes, evt_ready at random, weights at random.
  task automatic random_traffic(int commands);
    int serials[$];
    for (int k = 0; k < commands; k++) begin
      int choice;
      int tenant;
      choice = $urandom_range(0, 99);
      tenant = $urandom_range(0, TENANTS - 1);
      if (choice < 45) begin
        serials.push_back(send_arm(tenant, ahead($urandom_range(0, 3) == 0 ? -longint'($urandom_range(0, 50))
                                                                     : longint'($urandom_range(8, 400)))));
      end else if (choice < 75 && serials.size() > 0) begin
        int pick;
        pick = serials[$urandom_range(0, serials.size() - 1)];
        if (response_of.exists(pick))
          void'(send_cancel(response_of[pick]));
      end else if (choice < 85) begin
        void'(send_cancel({4'($urandom_range(0, 15)), 5'(tenant), 7'($urandom_range(0, 127))}));
      end else if (choice < 88) begin
        void'(send({13'd0, 16'd0, 32'd0, 28'd0, 5'(tenant), ($urandom_range(0, 1) == 0) ? 2'd0 : 2'd3}));
      end else if (choice < 92) begin
        void'(send_arm(tenant, ahead(longint'($urandom_range(2000, 60000)))));
      end else begin
        void'(send_arm(tenant, ahead(($urandom_range(0, 1) == 0) ? (64'sd1 <<< 26) + 100 : (64'sd1 <<< 26) - 100)));
      end
      if ($urandom_range(0, 3) == 0)
        wait_cycles($urandom_range(1, 6));
      while (cmd_queue.size() > 4)
        @(negedge clk);
    end
  endtask

  task automatic test_random();
    ready_at_random(70);
    random_traffic(1500);
    ready_at_random(15);
    random_traffic(800);
    ahb_write(ADDR_WEIGHT + 12'(4 * $urandom_range(0, 31)), $urandom_range(1, 3));
    ahb_write(ADDR_CREDIT_PERIOD, $urandom_range(30, 200));
    ready_percent = 90;
    random_traffic(1500);
    for (int t = 0; t < TENANTS; t++)
      if (registers.weight[t] != 0)
        ahb_write(ADDR_WEIGHT + 12'(4 * t), 0);
    ready_policy = READY_HIGH;
    drain_and_check(5000, "random");
  endtask

  // Core reset alone, mid-traffic, at its minimum length, with a command offered in the
  // first cycle after it, and with the current image taken again.
  task automatic credit_signature(int tenant, longint period, int weight, string what);
    tmr_timer timers[3];
    logic [15:0] handle;
    for (int k = 0; k < 3; k++)
      arm_expect(tenant, ahead(-1), handle, timers[k], what);
    for (int k = 0; k < 3; k++)
      wait_timer_end(timers[k], 4 * int'(period) + 200, what);
    if (weight == 0) begin
      expect_true(timers[2].end_cycle - timers[0].end_cycle < 60,
                  $sformatf("%s: an uncapped tenant took %0d cycles for three events", what,
                            timers[2].end_cycle - timers[0].end_cycle));
    end else begin
      longint gap;
      gap = timers[2].end_cycle - timers[1].end_cycle;
      expect_true(gap >= period - 24 && gap <= period + 24,
                  $sformatf("%s: weight 1 events %0d cycles apart, period %0d", what, gap, period));
    end
  endtask

  // rst_n falls 100 ps before an edge at which an event and a command are both taken. Both
  // transfers complete, the event is a real one, and the ports fall at an edge.
  task automatic reset_in_transfer();
    longint limit;
    for (int k = 0; k < 12; k++)
      void'(send_arm(tenant_of(k % PARTS, k % TENANTS_PER_PART), ahead(-1)));
    for (int k = 0; k < 40; k++)
      void'(send_cancel(stale_handle(tenant_of(k % PARTS, 5))));
    limit = cycle + 200;
    forever begin
      @(posedge clk);
      #(period_ns - 0.1);
      if (evt_valid === 1'b1 && evt_ready === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1)
        break;
      if (cycle > limit)
        fail("reset in a transfer: no cycle with an event and a command taken");
    end
    core_reset_assert();
    repeat (CORE_RESET_MIN) @(posedge clk);
    #(period_ns * 0.5);
    core_reset_release();
    wait_ready_after_reset();
    wait_quiet();
    drain(1000);
  endtask

  // Status reads in a core reset return the last copy taken before it. Each reset falls at
  // a random point of the status transfer, when every copy of the last two transfer bounds
  // holds ARMS and TICK above 0. The tick runs on until the top logic is cleared at the
  // fourth edge.
  task automatic status_in_reset(int rounds);
    int reads;
    reads = 0;
    for (int round = 0; round < rounds; round++) begin
      logic [15:0] handle;
      tmr_timer timer;
      longint arms;
      longint tick_high;
      for (int k = 0; k < 3; k++)
        arm_expect(tenant_of(k, round % TENANTS_PER_PART), ahead(-1), handle, timer, "status in reset");
      wait_cycles(2 * image_settle + $urandom_range(0, 24));
      arms = model.arms_accepted;
      fork
        core_reset_pulse($urandom_range(60, 100));
        begin
          wait (!rst_n);
          tick_high = tick_now_hi() + RESET_RSP_EDGES;
          while (!rst_n) begin
            logic [31:0] arms_read;
            logic [31:0] tick_read;
            ahb_read(ADDR_ARMS, arms_read);
            ahb_read(ADDR_TICK, tick_read);
            if (!rst_n) begin
              reads++;
              if (arms_read != arms[31:0] || tick_read == 0 || longint'(tick_read) > tick_high)
                fail($sformatf("status read in core reset %0d: ARMS %0d and TICK %0d, the copies before it hold ARMS %0d and TICK 1 to %0d",
                               round + 1, arms_read, tick_read, arms, tick_high));
            end
          end
        end
      join
      wait_ready_after_reset();
    end
    $display("core_reset: %0d status reads in %0d core resets returned the copy from before", reads, rounds);
  endtask

  task automatic test_core_reset();
    logic [15:0] handle;
    logic [15:0] response;
    bit hit;
    tmr_timer timer;

    reset_in_transfer();

    for (int round = 0; round < 4; round++) begin
      ready_at_random(60);
      fork
        random_traffic(150 + 40 * round);
      join_none
      wait_cycles(200 + 37 * round);
      core_reset_pulse(CORE_RESET_MIN + (round == 3 ? 20 : 0));
      disable fork;
      ready_policy = READY_HIGH;

      // A command offered in the first cycle after the reset is taken once ready rises.
      timer = null;
      begin
        int serial;
        serial = send_arm(round, ahead(40));
        wait_ready_after_reset();
        wait_response(serial, handle);
        timer = timer_of[serial];
      end
      expect_true(timer != null && handle[15:12] == 0, $sformatf("first arm after a core reset got %h", handle));
      cancel_now(make_handle(0, 29, 126), response, hit);
      expect_true(!hit, "a handle from before the core reset hit");
      wait_timer_end(timer, 200, "first timer after a core reset");
      check_counters("after a core reset");
    end

    // A reset between edges while arms stream, in either slot phase, so that a response is
    // due at the first edge in reset.
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 24; k++)
        void'(send_arm(tenant_of(k % PARTS, k / PARTS), ahead(300 + k)));
      wait_cycles(30 + phase);
      core_reset_pulse(CORE_RESET_MIN);
      wait_ready_after_reset();
      drain_and_check(1000, "a reset in a stream of arms");
    end

    // The core takes the current image again after a reset at any point of a transfer.
    ahb_write(ADDR_CREDIT_PERIOD, 32'd120);
    ahb_write(ADDR_WEIGHT + 12'(4 * 5), 32'd1);
    wait_image();
    for (int offset = 0; offset < 6; offset++) begin
      ahb_write(ADDR_WEIGHT + 12'(4 * 4), 32'(offset));
      repeat (offset * 3) @(posedge hclk);
      core_reset_pulse(CORE_RESET_MIN);
      wait_ready_after_reset();
      wait_image();
      credit_signature(5, 120, 1, $sformatf("image after a core reset at offset %0d", offset));
    end
    ahb_write(ADDR_WEIGHT + 12'(4 * 5), 32'd0);
    ahb_write(ADDR_WEIGHT + 12'(4 * 4), 32'd0);
    ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
    wait_image();
    status_in_reset(20);
    $display("core_reset: %0d commands and %0d events taken and %0d responses given at the first edges of a core reset",
             dropped_count, reset_event_count, reset_response_count);
    drain_and_check(1000, "core reset");
  endtask

  // Fabric reset alone: registers, the first access after it, mid-traffic, minimum length.
  task automatic check_register_map();
    logic [31:0] data;
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reset value");
    ahb_expect(ADDR_TICK_DIV, 32'hFFFF_FFFF, 32'h1, "TICK_DIV reset value");
    ahb_expect(ADDR_CREDIT_PERIOD, 32'hFFFF_FFFF, 32'h100, "CREDIT_PERIOD reset value");
    for (int t = 0; t < TENANTS; t++)
      ahb_expect(ADDR_WEIGHT + 12'(4 * t), 32'hFFFF_FFFF, 32'h0, "WEIGHT reset value");
  endtask

  // Writes to CTRL and TICK_DIV whose data phase a fabric reset cuts. hresetn falls between
  // the address and data phase edges, while ahb_hreadyout is still high, so the data phase
  // ends at the next edge and the write must be abandoned. The image handshake restarts at
  // each release, so each write starts a set count of hclk edges after the last release, and
  // the count is swept twice over more than one handshake period to meet every phase of it. A
  // chain of timers 48 ticks apart runs through all rounds: a tick held by CTRL 0 or slowed by
  // TICK_DIV 64 makes one of them late.
  string cut_what;

  task automatic cut_write_rounds(int sweep);
    fabric_reset_pulse(FABRIC_RESET_MIN);
    for (int round = 0; round < 4 * sweep; round++) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] data;
      bit done;
      int offset;
      address = (round % 2 == 0) ? ADDR_CTRL : ADDR_TICK_DIV;
      value = (round % 2 == 0) ? 32'h0 : 32'd64;
      offset = 3 + (round / 2) % sweep;
      cut_what = $sformatf("a write of %h to %h, %0d hclk edges after a release (round %0d)",
                           value, address, offset, round);

      // Address phase at edge offset after the release
      repeat (offset - 2) @(posedge hclk);
      ahb_align();
      fork
        ahb_transfer(1, address, value, data, done);
        fabric_reset_pulse(FABRIC_RESET_MIN + $urandom_range(0, 4));
      join
      expect_true(!done, $sformatf("%s: the data phase completed", cut_what));
    end
  endtask

  task automatic cut_write();
    int sweep;
    int span;
    int count;
    int tenant;
    int serials[$];
    tmr_timer chain[$];
    tmr_timer probe;
    logic [15:0] handle;
    longint chain_end;
    expect_true(image_settled() && registers == reset_image, "cut write: registers not at reset values");

    // Timer chain longer than the rounds
    // One handshake period is under 4 hclk plus 4 clk cycles each way.
    sweep = 2 * (4 + $rtoi($ceil(4.0 * period_ns / hclk_period_ns)));
    span = $rtoi(4.0 * sweep * (FABRIC_RESET_MIN + 8 + sweep) * hclk_period_ns / period_ns) + 2 * image_settle;
    count = span / 48 + 1;
    expect_true(count < TIMERS_PER_TENANT, $sformatf("cut write: a chain of %0d timers does not fit a tenant", count));
    tenant = tenant_of(1, 2);
    serials.delete();
    for (int k = 0; k < count; k++)
      serials.push_back(send_arm(tenant, ahead(2 * count + 60 + 48 * k)));
    wait_quiet();
    foreach (serials[k]) begin
      expect_true(timer_of[serials[k]] != null, "cut write: chain arm refused");
      chain.push_back(timer_of[serials[k]]);
    end
    chain_end = chain[count - 1].deadline_lo;

    fork
      begin
        cut_write_rounds(sweep);
        wait_image();
        expect_true(model.tick_lo(cycle) + 48 < chain_end, "cut write: the timer chain ended before the last image");

        // A lag under 20 cycles passes the chain. A past arm is stored at the core's own tick,
        // which its event carries, so the event check also sees a lag of two ticks.
        arm_expect(tenant_of(2, 2), ahead(-1), handle, probe, "cut write");
        wait_timer_end(probe, 200, "cut write");
      end
      foreach (chain[k]) begin
        wait_timer_end(chain[k], 2000, "cut write");
        if (latency_of(chain[k]) > EXPIRY_LATENCY_LIMIT)
          fail($sformatf("%s expired %0d cycles after its deadline, over %0d. %s %s",
                         model.describe(chain[k]), latency_of(chain[k]), EXPIRY_LATENCY_LIMIT,
                         "The last write cut by a fabric reset before it was", cut_what));
      end
    join
    $display("fabric_reset: %0d writes cut in their data phase at %0d to %0d hclk edges after a release",
             4 * sweep, 3, 2 + sweep);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit done;

    check_register_map();

    // Read and write every register, unmapped addresses and read-only ones.
    for (int t = 0; t < TENANTS; t++)
      ahb_write(ADDR_WEIGHT + 12'(4 * t), 32'hFFFF_FF00 | 32'(t * 7 + 1));
    for (int t = 0; t < TENANTS; t++)
      ahb_expect(ADDR_WEIGHT + 12'(4 * t), 32'hFFFF_FFFF, 32'((t * 7 + 1) & 255), "WEIGHT read back");
    for (int t = TENANTS - 1; t >= 0; t--)
      ahb_write(ADDR_WEIGHT + 12'(4 * t), 32'(255 - 3 * t));
    for (int t = 0; t < TENANTS; t++)
      ahb_expect(ADDR_WEIGHT + 12'(4 * t), 32'hFFFF_FFFF, 32'(255 - 3 * t), "WEIGHT written downwards");
    ahb_write(ADDR_CREDIT_PERIOD, 32'hFFFF_1234);
    ahb_expect(ADDR_CREDIT_PERIOD, 32'hFFFF_FFFF, 32'h1234, "CREDIT_PERIOD read back");
    ahb_write(ADDR_TICK_DIV | 12'h2, 32'hABCD_0001);
    ahb_expect(ADDR_TICK_DIV, 32'hFFFF_FFFF, 32'h1, "TICK_DIV read back");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL read back");
    for (int k = 0; k < 8; k++) begin
      logic [11:0] address;
      address = 12'(12'h124 + 4 * $urandom_range(0, 700));
      if (address >= 12'h124) begin
        ahb_write(address, 32'hFFFF_FFFF);
        ahb_expect(address, 32'hFFFF_FFFF, 32'h0, "unmapped address");
      end
    end
    ahb_write(12'h010, 32'hFFFF_FFFF);
    ahb_expect(12'h010, 32'hFFFF_FFFF, 32'h0, "unmapped address 0x010");
    ahb_write(12'h07C, 32'hFFFF_FFFF);
    ahb_expect(12'h07C, 32'hFFFF_FFFF, 32'h0, "unmapped address 0x07C");
    ahb_write(ADDR_ARMS, 32'h1234_5678);
    ahb_write(ADDR_FIFO_LEVEL, 32'h55);
    for (int t = 0; t < TENANTS; t++)
      ahb_write(ADDR_WEIGHT + 12'(4 * t), 32'h0);
    ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
    wait_image();
    check_counters("read-only registers after writes");

    // Pipelined transfers: a read right after a write to the same register sees it.
    begin
      bit write[] = '{1, 0, 1, 0, 0, 1, 0};
      logic [11:0] address[] = '{ADDR_WEIGHT + 12'd8, ADDR_WEIGHT + 12'd8, ADDR_CREDIT_PERIOD,
                                 ADDR_CREDIT_PERIOD, ADDR_CTRL, ADDR_WEIGHT + 12'd8, ADDR_WEIGHT + 12'd8};
      logic [31:0] wdata[] = '{32'h5A, 0, 32'h77, 0, 0, 32'h0, 0};
      logic [31:0] rdata[];
      ahb_pipelined(write, address, wdata, rdata);
      expect_true(rdata[1][7:0] == 8'h5A, $sformatf("read after write of a weight returned %h", rdata[1]));
      expect_true(rdata[3][15:0] == 16'h77, $sformatf("read after write of CREDIT_PERIOD returned %h", rdata[3]));
      expect_true(rdata[4][0] == 1'b1, "CTRL read in a pipelined burst");
      expect_true(rdata[6][7:0] == 8'h0, $sformatf("read after clearing a weight returned %h", rdata[6]));
      ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
    end

    // IMAGE_STATUS and the tick snapshot.
    wait_image();
    wait_cycles(image_settle);
    ahb_read(ADDR_IMAGE_STATUS, data);
    expect_true(data[1] == 1'b1, "IMAGE_STATUS[1] is low long after the last write");
    ahb_write(ADDR_WEIGHT + 12'd4, 32'h0);
    ahb_read(ADDR_IMAGE_STATUS, data);
    expect_true(data[1] == 1'b0, "IMAGE_STATUS[1] is high right after a write");
    ahb_read(ADDR_TICK, data);
    expect_true(longint'(data) <= tick_now_hi() && longint'(data) + 2 * image_settle + 20 >= model.tick_lo(cycle),
                $sformatf("TICK reads %0d, the tick is %0d", data, tick_now_hi()));

    // The first transfer after a fabric reset, with ahb_hready high from another slave,
    // over release phases and delays of zero to two cycles.
    for (int round = 0; round < 6; round++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = ADDR_WEIGHT + 12'(4 * (round + 3));
      value = 32'(8'h40 + round);
      @(posedge hclk);
      #(0.3);
      fabric_reset_assert();
      repeat (FABRIC_RESET_MIN) @(posedge hclk);
      #(0.2 + 1.6 * (round % 3) / 2.0);
      fabric_reset_release();
      repeat (round / 3) begin
        @(posedge hclk);
        #(0.1);
      end
      ahb_transfer(round % 2 == 0, address, value, data, done, 1);
      expect_true(done, "first transfer after a fabric reset was not completed");
      if (round % 2 == 0)
        ahb_expect(address, 32'hFF, value, "first write after a fabric reset");
      else
        expect_true(data == 32'h0, $sformatf("first read after a fabric reset returned %h", data));
      ahb_write(address, 32'h0);
      ahb_write(ADDR_CTRL, 32'h1);
      ahb_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL after a fabric reset");
    end

    // Fabric reset in mid-traffic: AHB traffic is cut, the core carries on.
    for (int round = 0; round < 3; round++) begin
      ready_at_random(70);
      fork
        random_traffic(200);
      join_none
      fork
        begin
          repeat (60) begin
            logic [31:0] value;
            bit cut;
            ahb_align();
            ahb_transfer($urandom_range(0, 1), ADDR_WEIGHT + 12'(4 * $urandom_range(0, 31)),
                         32'(round + 1), value, cut);
          end
        end
        begin
          wait_cycles(100 + 50 * round);
          fabric_reset_pulse(FABRIC_RESET_MIN + (round == 2 ? 10 : 0));
        end
      join
      wait_cycles(100);
      disable fork;
      for (int t = 0; t < TENANTS; t++)
        ahb_write(ADDR_WEIGHT + 12'(4 * t), 32'h0);
      check_register_map();
      ready_policy = READY_HIGH;
      drain(3000);
    end

    // Writes cut in their data phase
    cut_write();
    check_register_map();
    check_counters("fabric reset");
  endtask

  // A fabric reset in each hclk cycle of a configuration transfer leaves the core with one
  // whole image. Weight, period and divider are written in that order, so every image the
  // core may hold is a prefix of the writes, and each mix has its own signature.
  task automatic image_signature(output int divider, output int weight, output longint period,
                                 input string what);
    tmr_timer gap[2];
    tmr_timer capped[3];
    logic [15:0] handle;
    longint span;
    logic [27:0] base;
    arm_expect(24, ahead(-1), handle, capped[0], what);
    arm_expect(24, ahead(-1), handle, capped[1], what);
    arm_expect(24, ahead(-1), handle, capped[2], what);
    base = ahead(30);
    arm_expect(16, base, handle, gap[0], what);
    arm_expect(16, base + 28'd60, handle, gap[1], what);
    wait_timer_end(gap[1], 600, what);
    span = gap[1].end_cycle - gap[0].end_cycle;
    divider = (span > 90) ? 2 : 1;
    expect_true((span >= 56 && span <= 64) || (span >= 116 && span <= 124),
                $sformatf("%s: events 60 ticks apart came %0d cycles apart", what, span));
    for (int k = 0; k < 3; k++)
      wait_timer_end(capped[k], 2000, what);
    span = capped[2].end_cycle - capped[1].end_cycle;
    if (capped[2].end_cycle - capped[0].end_cycle < 60) begin
      weight = 0;
      period = 0;
    end else begin
      weight = 1;
      period = span / divider;
      expect_true((period >= 90 && period <= 110) || (period >= 240 && period <= 272),
                  $sformatf("%s: capped events %0d cycles apart", what, span));
      period = (period < 180) ? 100 : 256;
    end
  endtask

  // Each weight written to a tenant with a backlog gives exactly that many events, because
  // the new weight is loaded into its credit when the core takes the image and no credit
  // period ends for 65,535 ticks. The backlog is armed once weight 1 is in force.
  task automatic weight_reload();
    int tenant;
    int weights[4] = '{1, 3, 7, 2};
    longint marks[5];
    int serials[$];
    tenant = 9;
    serials.delete();
    ahb_write(ADDR_CREDIT_PERIOD, 32'hFFFF);
    wait_image_taken();
    foreach (weights[j]) begin
      marks[j] = cycle;
      ahb_write(ADDR_WEIGHT + 12'(4 * tenant), 32'(weights[j]));
      wait_image_taken();
      if (j == 0) begin
        for (int k = 0; k < 30; k++)
          serials.push_back(send_arm(tenant, ahead(-1)));
        wait_quiet();
      end
      wait_cycles(150);
    end
    marks[4] = cycle;
    foreach (weights[j]) begin
      int count;
      count = 0;
      foreach (serials[k]) begin
        tmr_timer timer;
        timer = timer_of[serials[k]];
        expect_true(timer != null, "weight reload: arm refused");
        if (timer.state == TIMER_EXPIRED && timer.end_cycle > marks[j] && timer.end_cycle <= marks[j + 1])
          count++;
      end
      expect_true(count == weights[j], $sformatf("weight %0d written to tenant %0d gave %0d events before the next write, expected %0d",
                                                 weights[j], tenant, count, weights[j]));
    end
    ahb_write(ADDR_WEIGHT + 12'(4 * tenant), 32'd0);
    ahb_write(ADDR_CREDIT_PERIOD, 32'h100);
    wait_image();
    drain(1000);
  endtask

  task automatic test_image();
    int divider;
    int weight;
    longint period;

    weight_reload();

    // TICK_DIV and tick_enable.
    ahb_write(ADDR_TICK_DIV, 32'd3);
    wait_image();
    begin
      tmr_timer timers[2];
      logic [15:0] handle;
      logic [27:0] base;
      base = ahead(20);
      arm_expect(9, base, handle, timers[0], "divider 3");
      arm_expect(9, base + 28'd40, handle, timers[1], "divider 3");
      wait_timer_end(timers[1], 400, "divider 3");
      expect_true(timers[1].end_cycle - timers[0].end_cycle >= 117 && timers[1].end_cycle - timers[0].end_cycle <= 123,
                  $sformatf("divider 3: 40 ticks took %0d cycles", timers[1].end_cycle - timers[0].end_cycle));
      ahb_write(ADDR_CTRL, 32'd0);
      wait_image();
      arm_expect(9, ahead(10), handle, timers[0], "tick stopped");
      wait_cycles(300);
      expect_true(timers[0].state == TIMER_LIVE, "a timer expired while the tick was stopped");
      ahb_write(ADDR_CTRL, 32'd1);
      ahb_write(ADDR_TICK_DIV, 32'd0);
      wait_image();
      wait_timer_end(timers[0], 100, "tick restarted");
    end
    restart_with_divider(1);

    for (int offset = 0; offset < 12; offset++) begin
      ahb_write(ADDR_WEIGHT + 12'(4 * 24), 32'd1);
      ahb_write(ADDR_CREDIT_PERIOD, 32'd100);
      ahb_write(ADDR_TICK_DIV, 32'd2);
      repeat (offset) @(posedge hclk);
      #(0.4);
      fabric_reset_assert();
      wait_cycles(2 * image_settle);
      image_signature(divider, weight, period, $sformatf("fabric reset %0d hclk cycles into a transfer", offset));
      $display("image: fabric reset at hclk offset %0d leaves divider %0d weight %0d period %0d",
               offset, divider, weight, period);
      expect_true((divider == 1 && weight == 0) || (divider == 1 && weight == 1 && period == 256) ||
                  (divider == 1 && weight == 1 && period == 100) || (divider == 2 && weight == 1 && period == 100),
                  $sformatf("fabric reset at offset %0d left a mixed image: divider %0d weight %0d period %0d",
                            offset, divider, weight, period));
      fabric_reset_release();
      wait_image();
      check_register_map();
      image_signature(divider, weight, period, $sformatf("after the fabric reset at offset %0d", offset));
      expect_true(divider == 1 && weight == 0,
                  $sformatf("the core kept divider %0d and weight %0d after the fabric reset", divider, weight));
      core_reset_pulse(CORE_RESET_MIN);
      wait_ready_after_reset();
      wait_image();
    end
    drain_and_check(1000, "image");
  endtask

  // A slow tick, 24 cycles each, makes a grant one tick early visible at the east edge.
  // Root changes that differ in a single deadline bit, by a cancel and by an arm, in every
  // tenant; then cancels of a root around its deadline, and tombstones ahead of a timer.
  task automatic test_slow();
    logic [15:0] handle;
    logic [15:0] response;
    bit hit;
    tmr_timer timer;
    int existing[$];
    restart_with_divider(24);
    expect_true(!tick_fuzzy, "slow: the divider was not in force when the tick started");
    for (int t = 0; t < TENANTS; t++)
      if (tenant_exists(t))
        existing.push_back(t);

    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      logic [27:0] base;
      tmr_timer roots[$];
      tmr_timer successors[$];
      roots.delete();
      successors.delete();
      base = ahead(24) & ~28'h3F;
      base = base + 28'h40;
      foreach (existing[j]) begin
        arm_expect(existing[j], base, handle, timer, "slow root");
        roots.push_back(timer);
        arm_expect(existing[j], base + (28'd1 << bit_number), handle, timer, "slow successor");
        successors.push_back(timer);
      end
      foreach (roots[j]) begin
        cancel_now(make_handle(roots[j].gen, roots[j].tenant, roots[j].index), response, hit);
        expect_true(hit, "slow: root cancel refused");
      end
      foreach (successors[j])
        wait_timer_end(successors[j], 24 * 140, "slow successor");
    end

    // An earlier arm moves the root by one bit: the new root must not expire late.
    for (int bit_number = 0; bit_number < 4; bit_number++)
      foreach (existing[j]) begin
        logic [27:0] base;
        tmr_timer later;
        base = (ahead(4) & ~28'hF) + 28'h10;
        arm_expect(existing[j], base + (28'd1 << bit_number), handle, later, "slow later root");
        arm_expect(existing[j], base, handle, timer, "slow earlier root");
        expect_latency(timer, EXPIRY_LATENCY_LIMIT, "slow earlier root");
        wait_timer_end(later, 24 * 20, "slow later root");
      end

    // Root cancelled around its deadline with a successor one tick later.
    for (int offset = -30; offset <= 30; offset += 4) begin
      tmr_timer root;
      tmr_timer next;
      logic [27:0] deadline;
      int tenant;
      tenant = existing[(offset + 30) / 4 % existing.size()];
      deadline = ahead(6);
      arm_expect(tenant, deadline, handle, root, "slow pop and purge");
      arm_expect(tenant, deadline + 28'd1, handle, next, "slow pop and purge");
      while (model.first_cycle_lo(root.deadline_lo) + offset > cycle)
        @(negedge clk);
      cancel_now(make_handle(root.gen, tenant, root.index), response, hit);
      wait_timer_end(next, 24 * 10, "slow pop and purge");
      if (hit)
        expect_true(latency_of(next) >= 0, "slow: successor before its deadline");
    end
    restart_with_divider(1);
    drain_and_check(1000, "slow");
  endtask

  // Both resets together at their minimum lengths, from random states, in either order.
  task automatic test_both_resets();
    logic [15:0] handle;
    logic [15:0] response;
    bit hit;
    tmr_timer timer;
    for (int round = 0; round < 4; round++) begin
      ready_at_random(50);
      ahb_write(ADDR_WEIGHT + 12'(4 * (round + 8)), 32'd2);
      fork
        random_traffic(200);
      join_none
      wait_cycles(180 + 61 * round);
      fork
        core_reset_pulse(CORE_RESET_MIN + 2 * (round % 2));
        fabric_reset_pulse(FABRIC_RESET_MIN + (round / 2));
      join
      disable fork;
      ready_policy = READY_HIGH;
      wait_ready_after_reset();
      wait_image();
      check_register_map();
      arm_expect(round + 8, ahead(-1), handle, timer, "first arm after both resets");
      expect_true(handle[15:12] == 0, $sformatf("first arm after both resets got %h", handle));
      cancel_now(make_handle(0, 0, 126), response, hit);
      expect_true(!hit, "a handle from before both resets hit");
      credit_signature(round + 8, 256, 0, "image after both resets");
      drain_and_check(5000, "both resets");
    end

    // With scan_mode high the reset synchronizers pass the reset pins straight through, so
    // both resets still act and release.
    scan_mode = 1'b1;
    ahb_write(ADDR_WEIGHT + 12'd4, 32'd9);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      fabric_reset_pulse(FABRIC_RESET_MIN);
    join
    wait_ready_after_reset();
    wait_image();
    check_register_map();
    arm_expect(3, ahead(30), handle, timer, "scan mode");
    wait_timer_end(timer, 200, "scan mode");
    check_counters("scan mode");
    scan_mode = 1'b0;
  endtask

  // Each test runs in a process of its own, which keeps the simulator's code for each apart.
  bit finished = 1'b0;

  `define TMR_TEST(name, steps) \
    initial begin \
      wait (started); \
      if (test_name == name) begin \
        steps \
        finished = 1; \
      end \
    end

  `TMR_TEST("workload", test_workload();)
  `TMR_TEST("latency", test_latency(); test_ecc();)
  `TMR_TEST("heap", test_heap(); test_fairness(); test_boundary();)
  `TMR_TEST("tombstone", test_tombstone();)
  `TMR_TEST("window", test_window();)
  `TMR_TEST("fairness", test_fairness();)
  `TMR_TEST("boundary", test_boundary();)
  `TMR_TEST("random", test_random();)
  `TMR_TEST("core_reset", test_core_reset();)
  `TMR_TEST("fabric_reset", test_fabric_reset();)
  `TMR_TEST("image", test_image();)
  `TMR_TEST("slow", test_slow();)
  `TMR_TEST("both_resets", test_both_resets();)

  // MAIN
  initial begin
    string name;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_cycles = 120000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    model = new();
    cycle = 0;
    hcycle = 0;
    fabric_release_hcycle = 0;
    fabric_reset_hcycle = -1;
    command_serial = 0;
    accepted_count = 0;
    arm_latency_max = 0;
    expiry_latency_max = 0;
    dropped_count = 0;
    reset_event_count = 0;
    reset_response_count = 0;
    reset_edge = 0;
    core_reset_cycle = -1;
    core_release_cycle = -1;
    core_release_scan = 0;
    ready_policy = READY_HIGH;
    ready_percent = 100;
    measure_on = 0;
    latency_on = 0;
    stream_on = 0;
    stream_stale = 0;
    stale_stream_on = 0;
    root_stream_on = 0;
    last_evt_valid = 0;
    last_evt_ready = 0;
    reset_image = make_reset_image();
    registers = reset_image;
    candidates_until = 0;
    candidates.push_back(reset_image);
    tick_restart();
    divider_fast = 1;
    divider_slow = 1;

    // Both resets fall just after time zero, so asynchronous flops see an edge whatever
    // state they start in.
    rst_n = 1'b1;
    hresetn = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    evt_ready = 1'b1;
    our_data_phase = 1'b0;
    ahb_idle();
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tmr_fault_pkg::cookie_upset_armed = 1'b0;
    #(0.005);
    rst_n = 1'b0;
    hresetn = 1'b0;

    fork
      begin
        repeat (CORE_RESET_MIN + 4) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_MIN + 4) @(posedge hclk);
        #(hclk_period_ns * 0.6);
        hresetn = 1'b1;
      end
    join
    wait_ready_after_reset();
    wait_cycles(4);

    if (!(test_name inside {"workload", "latency", "heap", "tombstone", "window", "fairness", "random",
                            "core_reset", "fabric_reset", "image", "both_resets", "slow", "boundary"}))
      fail($sformatf("unknown test %s", test_name));
    started = 1;
    wait (finished);

    expect_true(model.live_count() == 0, "live timers left at the end");
    $display("%s: %0d commands, %0d events, %0d cycles", test_name, accepted_count, model.expiries, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
