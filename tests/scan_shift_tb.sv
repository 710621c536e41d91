// Scan shift bench for the placed ess_slice netlist, flushing a random pattern through every chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS     = 12;
  localparam int    MAX_LENGTH = 1000;
  localparam int    EXTRA_BITS = 64;        // pattern length over the longest chain
  localparam real   PERIOD     = 10.0;      // shift clock, ns
  localparam int    MAX_REPORT = 5;         // mismatches printed per chain

  // PORTS
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic [31:0]  client_data = '0;
  logic         client_valid = 1'b0;
  wire          client_ready;
  wire  [3:0]   label_data;
  wire          label_valid;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [2:0]   s_axi_awprot = '0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [2:0]   s_axi_arprot = '0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [319:0] sd_in_data = '0;
  logic         sd_in_valid = 1'b0;
  wire  [319:0] sd_out_data;
  wire          sd_out_valid;
  logic         scan_en = 1'b1;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  ess_slice dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .client_data   (client_data),
    .client_valid  (client_valid),
    .client_ready  (client_ready),
    .label_data    (label_data),
    .label_valid   (label_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .sd_in_data    (sd_in_data),
    .sd_in_valid   (sd_in_valid),
    .sd_out_data   (sd_out_data),
    .sd_out_valid  (sd_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clock ports carry the shift clock in phase.
  always #(PERIOD / 2) begin
    clk  = ~clk;
    aclk = clk;
  end

  // CHAIN FILE
  int lengths   [CHAINS];
  int inverted  [CHAINS];
  int errors    [CHAINS];
  int failures  = 0;
  int macro_faults = 0;
  int longest   = 0;
  int shortest  = MAX_LENGTH + 1;

  task automatic read_chains(input string path);
    int        handle;
    int        index;
    int        flops;
    int        lockups;
    int        inversions;
    int        found;
    int        seen [CHAINS];
    string     line;
    string     scan_in_name;
    string     scan_out_name;

    foreach (seen[i]) seen[i] = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL check_scan: cannot open the chain file %s", path);
      $finish;
    end
    found = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 6 || line.substr(0, 5) != "chain ") continue;
      if ($sscanf(line, "chain %d %s %s flops %d lockups %d inversions %d",
                  index, scan_in_name, scan_out_name, flops, lockups, inversions) != 6) begin
        $display("FAIL check_scan: unreadable chain line: %s", line);
        $finish;
      end
      if (index < 0 || index >= CHAINS || seen[index] != 0) begin
        $display("FAIL check_scan: chain %0d is out of range or listed twice", index);
        $finish;
      end
      if (flops < 1 || flops > MAX_LENGTH) begin
        $display("FAIL check_scan: chain %0d has %0d flops", index, flops);
        $finish;
      end
      seen[index]     = 1;
      lengths[index]  = flops;
      inverted[index] = inversions % 2;
      if (flops > longest) longest = flops;
      if (flops < shortest) shortest = flops;
      found++;
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $display("FAIL check_scan: %0d chains in %s, expected %0d", found, path, CHAINS);
      $finish;
    end
  endtask

  // MACRO GUARD
  // The macros must stay deselected while scan_en is high.
  always @(posedge clk) begin
    if (dut.\u_lattice_0.u_macro .ce_in !== 1'b0 || dut.\u_lattice_0.u_macro .we_in !== 1'b0 ||
        dut.\u_lattice_1.u_macro .ce_in !== 1'b0 || dut.\u_lattice_1.u_macro .we_in !== 1'b0 ||
        dut.\u_lattice_2.u_macro .ce_in !== 1'b0 || dut.\u_lattice_2.u_macro .we_in !== 1'b0 ||
        dut.\u_lattice_3.u_macro .ce_in !== 1'b0 || dut.\u_lattice_3.u_macro .we_in !== 1'b0 ||
        dut.\u_index_lo.u_macro .ce_in !== 1'b0  || dut.\u_index_lo.u_macro .we_in !== 1'b0 ||
        dut.\u_index_hi.u_macro .ce_in !== 1'b0  || dut.\u_index_hi.u_macro .we_in !== 1'b0) begin
      if (macro_faults == 0) begin
        $display("FAIL check_scan: a macro is selected or written during shift at %0t", $time);
      end
      macro_faults++;
    end
  end

  // SHIFT
  // A bit driven on scan_in ahead of rising edge n reaches scan_out after edge n + length - 1,
  // and SDFH inverts once per flop. scan_out is sampled on the falling edge, before scan_in moves.
  bit    pattern [CHAINS][2 * MAX_LENGTH + EXTRA_BITS];
  int    cycles;
  int    checked;
  int    seed;
  logic  expected;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL check_scan: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(chain_file);

    cycles = 2 * longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $random(seed) & 1;
      end
      errors[chain] = 0;
    end

    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + longest + EXTRA_BITS) begin
          expected = pattern[chain][cycle - lengths[chain]] ^ inverted[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MAX_REPORT) begin
              $display("FAIL check_scan: scan_out[%0d] is %b after %0d shifts, expected %b (bit %0d of the pattern)",
                       chain, scan_out[chain], cycle, expected, cycle - lengths[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("FAIL check_scan: scan_out[%0d] of %0d flops has %0d mismatches", chain, lengths[chain], errors[chain]);
        failures++;
      end
    end
    if (macro_faults > 0) failures++;
    if (failures == 0) begin
      $display("PASS check_scan: %0d chains of %0d to %0d flops, %0d bits each, %0d samples checked",
               CHAINS, shortest, longest, longest + EXTRA_BITS, checked);
    end
    $finish;
  end

endmodule
