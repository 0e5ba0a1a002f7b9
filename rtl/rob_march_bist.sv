// March C- memory BIST engine

module rob_march_bist #(
  parameter int MACROS = 4,
  parameter int ROWS = 32,
  parameter int WIDTH = 46,
  parameter int ADDR_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  output logic                     active,
  output logic                     done,
  output logic [MACROS-1:0]        fail,
  output logic [ADDR_WIDTH-1:0]    raddr,
  output logic                     ren,
  output logic [ADDR_WIDTH-1:0]    waddr,
  output logic                     wen,
  output logic [WIDTH-1:0]         wdata,
  input  logic [MACROS*WIDTH-1:0]  rdata
);

  // March C- in six elements, one bit each from element 0:
  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int ELEMENTS = 6;
  localparam int STEP_WIDTH = ADDR_WIDTH + 1;
  localparam logic [ELEMENTS-1:0] ELEMENT_READS = 6'b111110;
  localparam logic [ELEMENTS-1:0] ELEMENT_WRITES = 6'b011111;
  localparam logic [ELEMENTS-1:0] ELEMENT_DOWN = 6'b011000;
  localparam logic [ELEMENTS-1:0] READ_VALUE = 6'b010100;
  localparam logic [ELEMENTS-1:0] WRITE_VALUE = 6'b001010;

  logic                        gated_clk;
  logic                        running_q;
  logic [2:0]                  element_q;
  logic [STEP_WIDTH-1:0]       step_q;
  logic                        check_q;
  logic                        expect_q;
  logic                        done_q;
  logic [MACROS-1:0]           fail_q;

  logic                        last_step;
  logic                        read_now;
  logic                        write_now;
  logic                        down;
  logic [MACROS-1:0]           mismatch;

  // Stop the clock while idle
  // Reset keeps the clock running, because the engine's flops reset synchronously.
  rob_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || running_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sequence the elements
  // Each element takes ROWS + 1 steps: step s reads row s and writes row s - 1, so a read
  // never meets the write of its own row, and the last write or compare has a step of its own.
  assign last_step = step_q == STEP_WIDTH'(ROWS);
  assign down = ELEMENT_DOWN[element_q];
  assign read_now = running_q && ELEMENT_READS[element_q] && !last_step;
  assign write_now = running_q && ELEMENT_WRITES[element_q] && step_q != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= '0;
      step_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= '0;
      step_q <= '0;
    end else if (running_q) begin
      if (!last_step) begin
        step_q <= step_q + 1'b1;
      end else begin
        step_q <= '0;
        if (element_q == 3'(ELEMENTS - 1)) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 1'b1;
        end
      end
    end
  end

  // Drive the macros
  always_comb begin
    logic [ADDR_WIDTH-1:0] write_step;
    write_step = step_q[ADDR_WIDTH-1:0] - 1'b1;
    raddr = down ? ADDR_WIDTH'(ROWS - 1) - step_q[ADDR_WIDTH-1:0] : step_q[ADDR_WIDTH-1:0];
    waddr = down ? ADDR_WIDTH'(ROWS - 1) - write_step : write_step;
  end

  assign ren = read_now;
  assign wen = write_now;
  assign wdata = {WIDTH{WRITE_VALUE[element_q]}};
  assign active = running_q;

  // Compare the read data one cycle after the read
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      mismatch[macro] = rdata[macro*WIDTH +: WIDTH] != {WIDTH{expect_q}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= read_now && !start;
    end
  end

  always_ff @(posedge gated_clk) begin
    expect_q <= READ_VALUE[element_q];
  end

  // Hold the result until the next start
  always_ff @(posedge gated_clk) begin
    if (!rst_n || start) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      if (check_q) begin
        fail_q <= fail_q | mismatch;
      end
      if (running_q && last_step && element_q == 3'(ELEMENTS - 1)) begin
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;

  // Assertions start at the first reset
  // Before a reset has acted, a simulation from a random start holds any state. The flag serves
  // the assertions alone, so synthesis, which drops them, removes it too.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // Never read and write one row in one cycle
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(ren && wen && raddr == waddr));

endmodule
