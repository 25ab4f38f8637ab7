// Memory BIST collar beside one kit SRAM: drives its BIST pins and checks its reads.
module acq_mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter int WORDS = 512,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                          clk,          // unit clock, for the read registers
  input  logic                          free_clk,     // the unit's shift-group clock, ahead of its gate
  input  logic                          unit_enable,  // enable of the unit's own gate
  input  logic                          gate_hold,    // gates open through reset
  input  logic                          scan_en,
  input  logic                          rst_n,
  input  acq_pkg::mbist_bus_t           mbist,

  // FUNCTIONAL ENABLES
  input  logic                          a_men_in,
  input  logic                          b_men_in,
  output logic                          a_men_out,
  output logic                          b_men_out,

  // PORT A BIST PINS
  output logic                          a_bist_en,
  output logic                          a_bist_men,
  output logic                          a_bist_wen,
  output logic                          a_bist_ren,
  output logic [ADDR_BITS-1:0]          a_bist_addr,
  output logic [WIDTH-1:0]              a_bist_din,

  // PORT B BIST PINS
  output logic                          b_bist_en,
  output logic                          b_bist_men,
  output logic                          b_bist_wen,
  output logic                          b_bist_ren,
  output logic [ADDR_BITS-1:0]          b_bist_addr,
  output logic [WIDTH-1:0]              b_bist_din,

  // READ DATA AND RESULT
  input  logic [WIDTH-1:0]              a_dout,
  input  logic [WIDTH-1:0]              b_dout,
  output logic                          fail
);

  acq_pkg::mbist_bus_t bus;      // registered copy of the engine's bus
  logic in_range;
  logic access_a;
  logic access_b;
  logic check_a;                 // read on port A issued at the last edge
  logic check_b;
  logic expected;
  logic compare_a;               // registered read data of port A is due for comparison
  logic compare_b;
  logic compare_expected;
  logic [WIDTH-1:0] read_a;
  logic [WIDTH-1:0] read_b;
  logic mismatch;
  logic check_a_next;
  logic check_b_next;
  logic fail_next;
  logic changes;
  logic collar_clk;

  // COLLAR CLOCK GATE
  // The bus, check and fail registers take a clock only in a cycle in which
  // one of them changes, so the gate is exact: in every cycle they hold the
  // value that they would hold on the unit clock. Outside a test the bus is
  // still and the collar draws no clock. The gate is a sibling of the unit's
  // gate on its shift group's clock, with the unit's enable ANDed in.
  assign check_a_next = access_a & bus.ren & !bus.wen;
  assign check_b_next = access_b & bus.ren & !bus.wen;
  assign fail_next = bus.clear ? 1'b0 : (mismatch ? 1'b1 : fail);
  assign changes = (mbist != bus) || (check_a_next != check_a) || (check_b_next != check_b)
                || (bus.data != expected) || (check_a != compare_a) || (check_b != compare_b)
                || (expected != compare_expected) || (fail_next != fail);

  acq_clock_gate u_collar_gate (
    .clk        (free_clk),
    .enable     (unit_enable && (changes || gate_hold)),
    .test_enable(scan_en),
    .gated_clk  (collar_clk)
  );

  // BUS REGISTER
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus <= '0;
    end else begin
      bus <= mbist;
    end
  end

  // FUNCTIONAL ENABLES
  assign a_men_out = a_men_in & !bus.block;
  assign b_men_out = b_men_in & !bus.block;

  // BIST PINS
  assign in_range = 32'(bus.addr) < WORDS;
  assign access_a = bus.en & bus.men & in_range & !bus.port_b;
  assign access_b = bus.en & bus.men & in_range & bus.port_b & TWO_PORT;

  assign a_bist_en = bus.en;
  assign a_bist_men = access_a;
  assign a_bist_wen = bus.wen;
  assign a_bist_ren = bus.ren;
  assign a_bist_addr = bus.addr[ADDR_BITS-1:0];
  assign a_bist_din = {WIDTH{bus.data}};

  assign b_bist_en = bus.en & TWO_PORT;
  assign b_bist_men = access_b;
  assign b_bist_wen = bus.wen;
  assign b_bist_ren = bus.ren;
  assign b_bist_addr = bus.addr[ADDR_BITS-1:0];
  assign b_bist_din = {WIDTH{bus.data}};

  // READ CHECK PIPELINE
  // The macro's read data is registered before the compare, because its
  // clock-to-output leaves no room for logic in the same cycle.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
      expected <= 1'b0;
      compare_a <= 1'b0;
      compare_b <= 1'b0;
      compare_expected <= 1'b0;
    end else begin
      check_a <= access_a & bus.ren & !bus.wen;
      check_b <= access_b & bus.ren & !bus.wen;
      expected <= bus.data;
      compare_a <= check_a;
      compare_b <= check_b;
      compare_expected <= expected;
    end
  end

  always_ff @(posedge clk) begin
    read_a <= a_dout;
  end

  if (TWO_PORT) begin : g_port_b
    always_ff @(posedge clk) begin
      read_b <= b_dout;
    end
  end else begin : g_no_port_b
    assign read_b = '0;
  end

  assign mismatch = (compare_a && read_a != {WIDTH{compare_expected}})
                 || (compare_b && read_b != {WIDTH{compare_expected}});

  // STICKY FAIL
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= fail_next;
    end
  end

endmodule
