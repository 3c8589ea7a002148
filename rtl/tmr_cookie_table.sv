// Cookie table: two 2048x39 macros split on tenant[4], SEC-DED on every word.
module tmr_cookie_table
  import tmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // WRITE FROM AN ACCEPTED ARM
  input  logic                  wr_valid,
  input  logic [TENANT_W-1:0]   wr_tenant,
  input  logic [INDEX_W-1:0]    wr_index,
  input  logic [COOKIE_W-1:0]   wr_cookie,

  // READ FOR AN EXPIRY
  input  logic                  rd_valid,
  input  logic [TENANT_W-1:0]   rd_tenant,
  input  logic [INDEX_W-1:0]    rd_index,
  input  logic [GEN_W-1:0]      rd_gen,
  input  logic [13:0]           rd_deadline,

  // EVENT WITH ITS COOKIE
  output logic                  ev_valid,
  output logic [63:0]           ev_data,
  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable
);

  // WRITE PIPELINE
  // Writes and reads arrive in the same cycle phase, so a write spends one
  // more cycle here and meets the macros in the cycle between two reads.
  logic                wr1_valid;
  logic [TENANT_W-1:0] wr1_tenant;
  logic [INDEX_W-1:0]  wr1_index;
  logic [38:0]         wr1_code;
  logic                wr2_valid;
  logic [TENANT_W-1:0] wr2_tenant;
  logic [INDEX_W-1:0]  wr2_index;
  logic [38:0]         wr2_code;
  logic [38:0]         wr_code;

  tmr_secded_enc u_enc (
    .data (wr_cookie),
    .code (wr_code)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr1_valid <= 1'b0;
      wr2_valid <= 1'b0;
    end else begin
      wr1_valid <= wr_valid;
      wr2_valid <= wr1_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr1_tenant <= wr_tenant;
    wr1_index <= wr_index;
    wr1_code <= wr_code;
    wr2_tenant <= wr1_tenant;
    wr2_index <= wr1_index;
    wr2_code <= wr1_code;
  end

  // READ PIPELINE
  logic                rd1_valid;
  logic [TENANT_W-1:0] rd1_tenant;
  logic [INDEX_W-1:0]  rd1_index;
  logic [GEN_W-1:0]    rd1_gen;
  logic [13:0]         rd1_deadline;
  logic                rd2_valid;
  logic [15:0]         rd2_handle;
  logic [13:0]         rd2_deadline;
  logic                rd2_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= rd_valid;
      rd2_valid <= rd1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd1_tenant <= rd_tenant;
    rd1_index <= rd_index;
    rd1_gen <= rd_gen;
    rd1_deadline <= rd_deadline;
    rd2_handle <= {rd1_gen, rd1_tenant, rd1_index};
    rd2_deadline <= rd1_deadline;
    rd2_bank <= rd1_tenant[4];
  end

  // MACROS
  logic [1:0][38:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        read_here;
    logic        write_here;
    logic [10:0] addr;

    assign read_here = rd1_valid && (rd1_tenant[4] == 1'(b));
    assign write_here = wr2_valid && (wr2_tenant[4] == 1'(b));
    assign addr = read_here ? {rd1_tenant[3:0], rd1_index} : {wr2_tenant[3:0], wr2_index};

    tmr_sram_2048x39 u_sram (
      .clk   (clk),
      .chip_enable  (read_here || write_here),
      .write_enable (write_here && !read_here),
      .address      (addr),
      .write_data   (wr2_code),
      .read_data    (bank_rdata[b])
    );
  end

  // CORRECTION AND EVENT REGISTER
  logic [31:0] cookie;
  logic [1:0]  status;

  tmr_secded_dec u_dec (
    .code   (bank_rdata[rd2_bank]),
    .data   (cookie),
    .status (status)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ev_valid <= rd2_valid;
      ecc_corrected <= rd2_valid && (status == ECC_CORRECTED);
      ecc_uncorrectable <= rd2_valid && (status == ECC_UNCORRECTABLE);
    end
  end

  always_ff @(posedge clk) begin
    ev_data <= {status, rd2_deadline, rd2_handle, cookie};
  end

endmodule
