// Four-state reset testbench

module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import cce_pkg::*;

  localparam int CLK_HIGH_PS = 384;
  localparam int CLK_LOW_PS = 385;
  localparam int PCLK_HALF_PS = 5000;

  // The core reset acts 6 clk cycles after rst_n falls and the APB reset 3 pclk cycles after presetn.
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CORE_RESET_ACT = 8;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_RESET_ACT = 4;
  localparam int READY_LIMIT = 6000;
  localparam int AFTER_READY = 400;
  localparam int REPORT_LIMIT = 10;

  logic                                clk;
  logic                                rst_n;
  logic                                pclk;
  logic                                presetn;
  logic [MARK_PORTS-1:0]               mark_valid;
  logic [MARK_PORTS-1:0]               mark_ready;
  logic [MARK_PORTS*MARK_BITS-1:0]     mark_data;
  logic [RATE_STREAMS-1:0]             rate_valid;
  logic [RATE_STREAMS-1:0]             rate_ready;
  logic [RATE_STREAMS*UPDATE_BITS-1:0] rate_data;
  logic                                apb_psel;
  logic                                apb_penable;
  logic                                apb_pwrite;
  logic [APB_ADDR_BITS-1:0]            apb_paddr;
  logic [31:0]                         apb_pwdata;
  logic [31:0]                         apb_prdata;
  logic                                apb_pready;
  logic                                apb_pslverr;
  logic                                scan_en;
  logic [SCAN_CHAINS-1:0]              scan_in;
  logic [SCAN_CHAINS-1:0]              scan_out;

  cce_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .mark_data   (mark_data),
    .rate_valid  (rate_valid),
    .rate_ready  (rate_ready),
    .rate_data   (rate_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int core_cycle = 0;
  int apb_cycle = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int errors = 0;
  int updates = 0;
  int ready_cycle = -1;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW_PS clk = 1'b1;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #PCLK_HALF_PS pclk = ~pclk;
    end
  end

  function void report(string domain, int cycle, string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("reset_x: %s cycle %0d: %s", domain, cycle, text);
    if (errors == REPORT_LIMIT)
      $display("reset_x: further errors are counted only");
  endfunction

  // Check the core outputs between edges
  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(mark_ready))
        report("clk", core_cycle, $sformatf("mark_ready = %b", mark_ready));
      if ($isunknown(rate_valid))
        report("clk", core_cycle, $sformatf("rate_valid = %b", rate_valid));
      if ($isunknown(scan_out))
        report("clk", core_cycle, $sformatf("scan_out = %b", scan_out));
      for (int s = 0; s < RATE_STREAMS; s++) begin
        if (rate_valid[s] === 1'b1 && $isunknown(rate_data[s*UPDATE_BITS +: UPDATE_BITS]))
          report("clk", core_cycle, $sformatf("rate_data of stream %0d = %h with rate_valid", s,
                                              rate_data[s*UPDATE_BITS +: UPDATE_BITS]));
      end
      if (core_cycle < CORE_RESET_CYCLES + GROUPS_PER_BANK && mark_ready !== '0)
        report("clk", core_cycle, $sformatf("mark_ready = %b during the reset or the SRAM initialization", mark_ready));
      if (core_cycle < CORE_RESET_CYCLES + GROUPS_PER_BANK && rate_valid !== '0)
        report("clk", core_cycle, $sformatf("rate_valid = %b during the reset or the SRAM initialization", rate_valid));
      updates += $countones(rate_valid & rate_ready);
      if (ready_cycle < 0 && mark_ready === '1) begin
        ready_cycle = core_cycle;
        $display("reset_x: every mark_ready is 1 in clk cycle %0d", core_cycle);
      end
    end
  end

  always @(posedge clk)
    core_cycle++;

  // Check the APB outputs between edges
  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr}))
        report("pclk", apb_cycle, $sformatf("apb_pready = %b, apb_pslverr = %b", apb_pready, apb_pslverr));
      if (apb_cycle <= APB_RESET_CYCLES && apb_pready !== 1'b0)
        report("pclk", apb_cycle, $sformatf("apb_pready = %b during the APB reset", apb_pready));
    end
  end

  always @(posedge pclk)
    apb_cycle++;

  // Core reset
  initial begin
    rst_n = 1'b0;
    mark_valid = '0;
    mark_data = '0;
    rate_ready = '1;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset_x: rst_n low for %0d clk cycles, every register starts at X", CORE_RESET_CYCLES);
    $display("reset_x: checking mark_ready, rate_valid, scan_out and rate_data with rate_valid for X or Z from clk cycle %0d",
             CORE_RESET_ACT);
    $display("reset_x: mark_ready and rate_valid must stay 0 until clk cycle %0d", CORE_RESET_CYCLES + GROUPS_PER_BANK);
    wait (core_cycle == CORE_RESET_ACT);
    core_checking = 1'b1;
    wait (core_cycle == CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_x: rst_n released in clk cycle %0d", core_cycle);
  end

  // APB reset
  initial begin
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    $display("reset_x: presetn low for %0d pclk cycles, checking apb_pready and apb_pslverr from pclk cycle %0d",
             APB_RESET_CYCLES, APB_RESET_ACT);
    $display("reset_x: apb_pready must stay 0 until pclk cycle %0d", APB_RESET_CYCLES);
    wait (apb_cycle == APB_RESET_ACT);
    apb_checking = 1'b1;
    wait (apb_cycle == APB_RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    $display("reset_x: presetn released in pclk cycle %0d", apb_cycle);
  end

  // Run until the engine takes marks, and some cycles beyond
  initial begin
    wait (ready_cycle >= 0 || core_cycle == READY_LIMIT);
    if (ready_cycle < 0)
      report("clk", core_cycle, $sformatf("mark_ready not all 1 after %0d cycles", READY_LIMIT));
    repeat (AFTER_READY)
      @(posedge clk);
    @(negedge clk);
    $display("reset_x: %0d clk cycles and %0d pclk cycles checked, %0d rate updates seen", core_checked,
             apb_checked, updates);
    if (errors == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL, %0d error(s)", errors);
      $error("reset_x failed");
    end
    $finish;
  end

endmodule
