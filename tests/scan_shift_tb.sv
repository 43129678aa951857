// Shifts known streams through every scan chain of a stitched netlist and compares what leaves.
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int HALF_PERIOD  = 5000;
  localparam int HCLK_OFFSET  = 2500;   // hclk edges fall between clk edges
  localparam int PATTERN      = 96;     // walking one, alternating, then chain-specific bits
  localparam int REPEATS      = 2;
  localparam int REPORT_LIMIT = 4;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [23:0] in_code = '0;
  logic        in_last = 1'b0;
  logic [3:0]  out_valid;
  logic [19:0] out_offset;
  logic [43:0] out_in_index;
  logic [43:0] out_out_index;
  logic        out_tile_credit;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        sns_test_en = 1'b0;
  wire         sns_atb;

  nmb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_code         (in_code),
    .in_last         (in_last),
    .out_valid       (out_valid),
    .out_offset      (out_offset),
    .out_in_index    (out_in_index),
    .out_out_index   (out_out_index),
    .out_tile_credit (out_tile_credit),
    .hclk            (hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sns_test_en     (sns_test_en),
    .sns_atb         (sns_atb)
  );

  // CHAINS FROM THE NETLIST
  // The trace of the netlist gives each chain's length, its clock (0 clk, 1 hclk) and whether an odd
  // number of stages inverts it.
  int unsigned length [CHAINS];
  int unsigned clock_of [CHAINS];
  int unsigned inverts [CHAINS];
  int unsigned shifts;
  bit          ready = 1'b0;

  initial begin
    int unsigned longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("clock%0d=%%d", chain), clock_of[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain])) begin
        $error("chain %0d has no length, clock or inversion given", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + REPEATS * PATTERN;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream(chain, 0);
    ready = 1'b1;
  end

  // STREAMS
  function automatic logic stream(int unsigned chain, int unsigned step);
    int unsigned place = step % PATTERN;
    int unsigned mixed;
    if (place < 32)
      return place == 0;
    if (place < 64)
      return place[0];
    mixed = (step * 32'h9E3779B1) ^ ((chain + 1) * 32'h85EBCA77);
    return mixed[17] ^ mixed[29];
  endfunction

  // CLOCKS
  always #HALF_PERIOD clk = ~clk;

  initial begin
    #HCLK_OFFSET;
    forever #HALF_PERIOD hclk = ~hclk;
  end

  // SHIFT AND COMPARE
  // At the falling edge after rising edge k, the last stage of a chain of n stages holds the bit that
  // entered at step k - n.
  int unsigned edges [2];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];

  task automatic shift_step(int unsigned domain);
    int unsigned step;
    logic expected;
    edges[domain]++;
    step = edges[domain];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clock_of[chain] != domain)
        continue;
      if (step >= length[chain] && step <= shifts) begin
        expected = stream(chain, step - length[chain]) ^ inverts[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("mismatch  chain %0d at shift %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
        end
      end
      scan_in[chain] = stream(chain, step);
    end
  endtask

  always @(negedge clk)
    if (ready)
      shift_step(0);

  always @(negedge hclk)
    if (ready)
      shift_step(1);

  // SUMMARY
  initial begin
    int unsigned total_checked;
    int unsigned total_mismatches;
    wait (ready);
    wait (edges[0] > shifts && edges[1] > shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift  chain %0d on %s, %0d stages%s, %0d bits checked, %0d mismatches", chain,
               clock_of[chain] ? "hclk" : "clk", length[chain], inverts[chain][0] ? ", inverting" : "",
               checked[chain], mismatches[chain]);
      total_checked += checked[chain];
      total_mismatches += mismatches[chain];
    end
    $display("scan_shift  %0d chains, %0d bits checked, %0d mismatches", CHAINS, total_checked, total_mismatches);
    if (total_mismatches != 0)
      $error("%0d bits left the chains wrong", total_mismatches);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (ready);
    #((shifts + 50) * 2 * HALF_PERIOD);
    $error("watchdog, the shift did not end");
    $finish;
  end

endmodule
