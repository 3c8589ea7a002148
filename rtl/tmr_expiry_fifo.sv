// Expiry FIFO on one 256x64 macro with a two-entry output stage at the east edge.
module tmr_expiry_fifo
  import tmr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_sync_n,    // port reset, asserts at a clk edge

  input  logic                in_valid,
  input  logic [63:0]         in_data,

  // EAST PORT
  output logic                evt_valid,
  input  logic                evt_ready,
  output logic [63:0]         evt_data,

  // RELEASE OF THE DELIVERED INDEX
  output logic                rel_valid,
  output logic [TENANT_W-1:0] rel_tenant,
  output logic [INDEX_W-1:0]  rel_index,

  output logic [8:0]          level
);

  logic        taken;

  logic [7:0]  wr_ptr;
  logic [7:0]  rd_ptr;
  logic [8:0]  stored;
  logic        read_pending;
  logic [63:0] read_data;
  logic        head_valid;
  logic [63:0] head_data;
  logic        next_valid;
  logic [63:0] next_data;
  logic [1:0]  staged;
  logic        bypass;
  logic        write;
  logic        read;
  logic        arrive;
  logic [63:0] arrive_data;

  // MACRO ACCESS
  // Entries enter at most every other cycle, so a read always finds a free
  // cycle between two writes. A read is issued only while the output stage
  // has room for its data, and at most one is in flight.
  assign staged = 2'(head_valid) + 2'(next_valid);
  assign bypass = in_valid && (stored == 9'd0) && !read_pending && (staged <= 2'd1);
  assign write = in_valid && !bypass;
  assign read = !write && (stored != 9'd0) && !read_pending && (staged <= 2'd1);
  assign arrive = read_pending || bypass;
  assign arrive_data = read_pending ? read_data : in_data;

  tmr_sram_256x64 u_sram (
    .clk   (clk),
    .chip_enable  (write || read),
    .write_enable (write),
    .address      (write ? wr_ptr : rd_ptr),
    .write_data   (in_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      rd_ptr <= 8'd0;
      stored <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
      if (write) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      if (read) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
      stored <= stored + 9'(write) - 9'(read);
    end
  end

  // OUTPUT STAGE
  // The head register refills only in the cycle after it empties, which
  // keeps events and releases at one per two cycles at most.
  assign evt_valid = head_valid && rst_sync_n;
  assign evt_data = head_data;
  assign taken = evt_valid && evt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= next_valid || arrive;
      next_valid <= next_valid && arrive;
    end else begin
      head_valid <= !taken;
      next_valid <= next_valid || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid) begin
      head_data <= next_valid ? next_data : arrive_data;
      next_data <= arrive_data;
    end else if (arrive) begin
      next_data <= arrive_data;
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    rel_tenant <= head_data[43:39];
    rel_index <= head_data[38:32];
  end

  assign level = stored + 9'(staged) + 9'(read_pending);

endmodule
