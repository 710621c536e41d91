`timescale 1ps / 100fs

module xprop_tb;

  localparam realtime CORE_HALF_PERIOD = 470.6ps;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES   = 300;
  localparam int AXI_TIMEOUT  = 100;   // aclk cycles for one handshake

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0032;   // input_enable and both lane enables, run clear

  // PORTS
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic [31:0]  client_data = 'x;
  logic         client_valid = 1'b0;
  logic         client_ready;
  logic [3:0]   label_data;
  logic         label_valid;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [2:0]   s_axi_awprot = 'x;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [2:0]   s_axi_arprot = 'x;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [319:0] sd_in_data = 'x;
  logic         sd_in_valid = 1'b0;
  logic [319:0] sd_out_data;
  logic         sd_out_valid;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  ess_slice dut (.*);

  // CLOCKS
  // Both clocks change in one process, so every aclk rising edge falls in the same time step as a clk rising edge.
  initial begin
    forever begin
      #CORE_HALF_PERIOD;
      clk = 1'b1;
      aclk = ~aclk;
      #CORE_HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // UNKNOWN CHECK
  int  cycle = 0;
  bit  checking = 1'b0;
  bit  clocked = 1'b0;
  int  failures = 0;

  `define CHECK_KNOWN(signal, enabled) \
    if ((enabled) && $isunknown(signal)) begin \
      failures++; \
      if (failures <= 20) begin \
        $display("FAIL check_xprop: %s is %b at core cycle %0d after reset release (%0t)", \
                 `"signal`", signal, cycle, $realtime); \
      end \
    end

  always @(posedge clk) begin
    clocked <= 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
    end
    `CHECK_KNOWN(client_ready, checking)
    `CHECK_KNOWN(label_valid, checking)
    `CHECK_KNOWN(label_data, checking)
    `CHECK_KNOWN(s_axi_awready, checking)
    `CHECK_KNOWN(s_axi_wready, checking)
    `CHECK_KNOWN(s_axi_arready, checking)
    `CHECK_KNOWN(s_axi_bvalid, checking)
    `CHECK_KNOWN(s_axi_rvalid, checking)
    `CHECK_KNOWN(sd_out_valid, clocked)
  end

  // AXI ACCESSES
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int wait_cycles = 0;

    @(posedge aclk);
    s_axi_awaddr  <= address;
    s_axi_awprot  <= 3'b000;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hf;
    s_axi_wvalid  <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr  <= 'x;
        s_axi_awprot  <= 'x;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        s_axi_wdata  <= 'x;
        s_axi_wstrb  <= 'x;
      end
      if (++wait_cycles > AXI_TIMEOUT) begin
        $display("FAIL check_xprop: write to 0x%03h not accepted within %0d aclk cycles", address, AXI_TIMEOUT);
        $finish;
      end
    end

    s_axi_bready <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge aclk);
      if (++wait_cycles > AXI_TIMEOUT) begin
        $display("FAIL check_xprop: no write response from 0x%03h within %0d aclk cycles", address, AXI_TIMEOUT);
        $finish;
      end
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int wait_cycles = 0;

    @(posedge aclk);
    s_axi_araddr  <= address;
    s_axi_arprot  <= 3'b000;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge aclk);
      if (++wait_cycles > AXI_TIMEOUT) begin
        $display("FAIL check_xprop: read of 0x%03h not accepted within %0d aclk cycles", address, AXI_TIMEOUT);
        $finish;
      end
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    s_axi_araddr  <= 'x;
    s_axi_arprot  <= 'x;

    s_axi_rready <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge aclk);
      if (++wait_cycles > AXI_TIMEOUT) begin
        $display("FAIL check_xprop: no read data from 0x%03h within %0d aclk cycles", address, AXI_TIMEOUT);
        $finish;
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    s_axi_rready <= 1'b0;
  endtask

  // SEQUENCE
  logic [1:0]  response;
  logic [31:0] read_data;

  initial begin
    $timeformat(-12, 1, " ps", 0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    checking <= 1'b1;

    // Both internal resets are stretched, so wait before the first access to core state.
    repeat (20) @(negedge clk);

    axi_write(CTRL, CTRL_VALUE, response);
    if (response !== 2'b00) begin
      $display("FAIL check_xprop: write of CTRL answered %b", response);
      failures++;
    end
    axi_read(CTRL, read_data, response);
    if (response !== 2'b00 || read_data !== CTRL_VALUE) begin
      $display("FAIL check_xprop: read of CTRL gave 0x%08h with response %b, expected 0x%08h OKAY",
               read_data, response, CTRL_VALUE);
      failures++;
    end

    wait (cycle >= RUN_CYCLES);
    @(posedge clk);
    if (failures == 0) begin
      $display("PASS check_xprop: %0d core cycles after reset release, no unknown control output", cycle);
    end else begin
      $display("FAIL check_xprop: %0d failures in %0d core cycles", failures, cycle);
    end
    $finish;
  end

endmodule
