// Reset sequencing unit bench

module clock_reset_tb;

  logic core_clk = 1'b0;
  logic pci_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pci_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_inbound_empty = 1'b1;
  logic pci_pushing = 1'b0;
  logic core_rst_n;
  logic core_stopping;
  logic core_fifo_clear;
  logic pci_down;
  logic pci_logic_rst_n;
  logic pci_pad_rst_n;
  logic pci_fifo_clear;
  logic pci_stopping;
  logic core_down;

  int checks = 0;
  int failures = 0;

  always #3.3335 core_clk = ~core_clk;
  always #15 pci_clk = ~pci_clk;

  clock_reset dut (.*);

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("clock_reset_tb: %s", message);
    end
  endtask

  // Count the core clocks from the one in which the core first sees the
  // PCI side stopped to its clear of the crossing. Four quiet clocks fill
  // the count, and the clear is registered one clock after the acknowledge,
  // so it is seen five clocks on.
  task automatic quiet_clocks(output int clocks);
    clocks = 0;
    @(negedge core_clk);
    while (pci_down !== 1'b1) begin
      @(negedge core_clk);
    end
    while (core_fifo_clear !== 1'b1 && clocks < 200) begin
      @(negedge core_clk);
      clocks++;
    end
  endtask

  // Reset the PCI side alone and return the clocks until the core's clear
  task automatic pci_reset(int busy_clocks, output int clocks);
    @(negedge pci_clk);
    pci_rst_n = 1'b0;
    core_inbound_empty = (busy_clocks == 0);
    fork
      quiet_clocks(clocks);
      begin
        @(negedge core_clk);
        while (pci_down !== 1'b1) begin
          @(negedge core_clk);
        end
        repeat (busy_clocks) @(negedge core_clk);
        core_inbound_empty = 1'b1;
      end
    join
    repeat (4) @(negedge pci_clk);
    pci_rst_n = 1'b1;
    wait (pci_down === 1'b0 && pci_logic_rst_n === 1'b1);
    repeat (10) @(posedge core_clk);
  endtask

  initial begin
    int clocks;

    // Power up with both pins low, then release them
    repeat (4) @(posedge pci_clk);
    rst_n = 1'b1;
    pci_rst_n = 1'b1;
    wait (core_rst_n === 1'b1 && pci_logic_rst_n === 1'b1);
    repeat (10) @(posedge pci_clk);
    check(!core_fifo_clear && !pci_fifo_clear, "both sides clear of the crossing after power-up");

    // The core acknowledges a PCI stop after four clocks with its inbound
    // FIFO empty, and clears its side one clock later
    $display("clock_reset_tb: PCI reset with the inbound FIFO empty");
    pci_reset(0, clocks);
    $display("clock_reset_tb: clear %0d core clocks after the core saw the stop", clocks);
    check(clocks == 5, $sformatf("clear %0d clocks after the stop was seen, expected 5 (four quiet clocks)", clocks));

    // Words still in the inbound FIFO hold the count back until it drains
    $display("clock_reset_tb: PCI reset with 7 clocks of inbound words left");
    pci_reset(7, clocks);
    $display("clock_reset_tb: clear %0d core clocks after the core saw the stop", clocks);
    check(clocks == 12, $sformatf("clear %0d clocks after the stop was seen, expected 12 (7 busy, four quiet)", clocks));

    if (failures == 0) begin
      $display("PASS clock_reset_tb: %0d checks", checks);
    end else begin
      $display("FAIL clock_reset_tb: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule
