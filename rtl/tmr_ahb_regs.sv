// AHB-Lite register file on hclk, with the configuration and status images crossing to clk.
module tmr_ahb_regs
  import tmr_pkg::*;
(
  // FABRIC SIDE
  input  logic                 hclk,
  input  logic                 hrst_n,        // fabric reset synchronizer output
  input  logic                 hresetn,       // fabric reset pin, read by the capture and the data-phase write
  input  logic                 ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          ahb_haddr,     // byte lanes ignored
  input  logic [1:0]           ahb_htrans,    // only NONSEQ and SEQ matter
  input  logic                 ahb_hwrite,
  input  logic [31:0]          ahb_hwdata,    // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,

  // CORE SIDE
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 tick_enable,
  output logic [15:0]          tick_div,
  output logic [15:0]          credit_period,
  output logic [TENANTS*8-1:0] weight_flat,
  output logic [TENANTS-1:0]   weight_load,   // weight changed by the image taken last cycle

  // CORE STATUS
  input  logic [DEADLINE_W-1:0] now,
  input  logic [8:0]           fifo_level,
  input  logic                 count_arm,
  input  logic                 count_cancel,
  input  logic                 count_refusal,
  input  logic                 count_expiry,
  input  logic [2:0]           count_tomb,    // tombstones dropped this cycle
  input  logic                 count_corrected,
  input  logic                 count_uncorrectable
);

  localparam int CFG_W = 1 + 16 + 16 + TENANTS*8;
  localparam int STAT_W = DEADLINE_W + 9 + 7*32;

  // HANDSHAKE WIRES
  logic req;
  logic req_core;
  logic ack_core;
  logic ack_fabric;

  // CONFIGURATION REGISTERS
  logic                    reg_enable;
  logic [15:0]             reg_div;
  logic [15:0]             reg_period;
  logic [TENANTS-1:0][7:0] reg_weight;

  // ADDRESS PHASE CAPTURE
  // No reset, so that a transfer in the first cycle after hresetn rises is
  // taken while the synchronizer still holds the registers. When ahb_hready
  // is this block's own hreadyout it stays low through reset, so the reset
  // pin itself clears a capture left from before the reset. The master
  // drives IDLE while hresetn is low, so the pin never meets a live capture
  // near its edge.
  logic       cap_valid;
  logic       cap_write;
  logic [9:0] cap_word;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      cap_valid <= ahb_hsel && ahb_htrans[1] && hresetn;
      cap_write <= ahb_hwrite;
      cap_word <= ahb_haddr[11:2];
    end else begin
      cap_valid <= cap_valid && hresetn;
    end
  end

  // DATA PHASE
  // The synchronizer holds hrst_n high for two hclk edges after the pin falls. A write's data
  // phase can end at the first and the image can load at the second, so the pin itself abandons
  // the write, and the image never holds a value that only a cut write made.
  logic data_write;

  assign ahb_hreadyout = hrst_n;
  assign data_write = cap_valid && cap_write && hrst_n && hresetn;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reg_enable <= 1'b1;
      reg_div <= 16'h0001;
      reg_period <= 16'h0100;
      reg_weight <= '0;
    end else if (data_write) begin
      if (cap_word == 10'h000) begin
        reg_enable <= ahb_hwdata[0];
      end
      if (cap_word == 10'h001) begin
        reg_div <= ahb_hwdata[15:0];
      end
      if (cap_word == 10'h002) begin
        reg_period <= ahb_hwdata[15:0];
      end
      for (int t = 0; t < TENANTS; t++) begin
        if (cap_word == 10'h020 + 10'(t)) begin
          reg_weight[t] <= ahb_hwdata[7:0];
        end
      end
    end
  end

  // IMAGE HANDSHAKE, FABRIC SIDE
  // The image register has no reset and changes only when a new request
  // starts, which waits for the acknowledge to fall. A fabric reset in mid
  // transfer therefore leaves the core the whole image or none of it.
  logic [CFG_W-1:0]  image;
  logic              image_clean;
  logic              image_taken;
  logic [STAT_W-1:0] status;
  logic              config_write;

  assign config_write = data_write && ((cap_word[9:2] == 8'h00 && cap_word[1:0] != 2'd3) || (cap_word[9:5] == 5'b00001));

  tmr_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (hclk),
    .data_in  (ack_core),
    .data_out (ack_fabric)
  );

  always_ff @(posedge hclk) begin
    if (hrst_n && !req && !ack_fabric) begin
      image <= {reg_enable, reg_div, reg_period, reg_weight};
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      req <= 1'b0;
      image_clean <= 1'b0;
      image_taken <= 1'b0;
    end else begin
      if (!req && !ack_fabric) begin
        req <= 1'b1;
      end else if (req && ack_fabric) begin
        req <= 1'b0;
      end
      if (config_write) begin
        image_clean <= 1'b0;
      end else if (!req && !ack_fabric) begin
        image_clean <= 1'b1;
      end
      if (config_write) begin
        image_taken <= 1'b0;
      end else if (req && ack_fabric) begin
        image_taken <= image_clean;
      end
    end
  end

  // STATUS REGISTERS, FABRIC SIDE
  logic [STAT_W-1:0] status_fabric;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      status_fabric <= '0;
    end else if (req && ack_fabric) begin
      status_fabric <= status;
    end
  end

  // READ MUX
  logic [DEADLINE_W-1:0] stat_tick;
  logic [8:0]            stat_level;
  logic [6:0][31:0]      stat_count;

  assign {stat_tick, stat_level, stat_count} = status_fabric;

  always_comb begin
    ahb_hrdata = 32'd0;
    if (cap_valid && !cap_write) begin
      case (cap_word)
        10'h000: ahb_hrdata = {31'd0, reg_enable};
        10'h001: ahb_hrdata = {16'd0, reg_div};
        10'h002: ahb_hrdata = {16'd0, reg_period};
        10'h003: ahb_hrdata = {30'd0, image_taken, req || ack_fabric};
        10'h040: ahb_hrdata = {4'd0, stat_tick};
        10'h041: ahb_hrdata = stat_count[0];
        10'h042: ahb_hrdata = stat_count[1];
        10'h043: ahb_hrdata = stat_count[2];
        10'h044: ahb_hrdata = stat_count[3];
        10'h045: ahb_hrdata = stat_count[4];
        10'h046: ahb_hrdata = stat_count[5];
        10'h047: ahb_hrdata = stat_count[6];
        10'h048: ahb_hrdata = {23'd0, stat_level};
        default: begin
          if (cap_word[9:5] == 5'b00001) begin
            ahb_hrdata = {24'd0, reg_weight[cap_word[4:0]]};
          end
        end
      endcase
    end
  end

  // IMAGE HANDSHAKE, CORE SIDE
  logic [STAT_W-1:0] status_core;
  logic              take;

  tmr_sync #(.WIDTH(1)) u_sync_req (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_core)
  );

  assign take = req_core && !ack_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_core <= 1'b0;
    end else if (take) begin
      ack_core <= 1'b1;
    end else if (!req_core) begin
      ack_core <= 1'b0;
    end
  end

  // The image is stable from the rise of req until the acknowledge returns,
  // so the whole word is taken in one clk cycle.
  logic [TENANTS-1:0][7:0] core_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_enable <= 1'b1;
      tick_div <= 16'h0001;
      credit_period <= 16'h0100;
      core_weight <= '0;
    end else if (take) begin
      {tick_enable, tick_div, credit_period, core_weight} <= image;
    end
  end

  assign weight_flat = core_weight;

  // A changed weight reloads its credit counter in the cycle after the take, when
  // core_weight already holds the new value.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TENANTS; t++) begin
      if (!rst_n) begin
        weight_load[t] <= 1'b0;
      end else begin
        weight_load[t] <= take && (image[t*8 +: 8] != core_weight[t]);
      end
    end
  end

  // STATUS COUNTERS
  logic [6:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      counter[0] <= counter[0] + 32'(count_arm);
      counter[1] <= counter[1] + 32'(count_cancel);
      counter[2] <= counter[2] + 32'(count_refusal);
      counter[3] <= counter[3] + 32'(count_expiry);
      counter[4] <= counter[4] + 32'(count_tomb);
      counter[5] <= counter[5] + 32'(count_corrected);
      counter[6] <= counter[6] + 32'(count_uncorrectable);
    end
  end

  // The status copy is taken with the image and read on hclk after the acknowledge. A core
  // reset clears the acknowledge while the request is still high, so the copy is held in reset
  // and the fabric keeps the one it may be sampling.
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      status_core <= {now, fifo_level, counter};
    end
  end

  assign status = status_core;

endmodule
