// Entry bank, one 32x46 register file

module rob_bank (
  input  logic        clk,
  // The partition's registered reset, read by the assertion alone
  input  logic        rst_n_q,
  input  logic        bist_active,

  // refill read
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,

  // dispatch write
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,

  // BIST access
  input  logic        bist_ren,
  input  logic [4:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [4:0]  bist_waddr,
  input  logic [45:0] bist_wdata
);

  logic        ram_ren;
  logic [4:0]  ram_raddr;
  logic        ram_wen;
  logic [4:0]  ram_waddr;
  logic [45:0] ram_wdata;

  // Select the BIST engine while it runs
  assign ram_ren = bist_active ? bist_ren : ren;
  assign ram_raddr = bist_active ? bist_raddr : raddr;
  assign ram_wen = bist_active ? bist_wen : wen;
  assign ram_waddr = bist_active ? bist_waddr : waddr;
  assign ram_wdata = bist_active ? bist_wdata : wdata;

  fakeregfile_32x46 u_ram (
    .rdata_out (rdata),
    .raddr_in  (ram_raddr),
    .ren_in    (ram_ren),
    .wdata_in  (ram_wdata),
    .waddr_in  (ram_waddr),
    .wen_in    (ram_wen),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // Assertions start at the first reset
  // Before a reset has acted, a simulation from a random start holds any state. The flag serves
  // the assertions alone, so synthesis, which drops them, removes it too.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) checks_armed <= 1'b1;
  end

  // A read and a write of one row in one cycle return undefined data
  assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed) !(ram_ren && ram_wen && ram_raddr == ram_waddr));

endmodule
