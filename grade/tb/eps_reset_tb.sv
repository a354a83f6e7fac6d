// Four-state reset check of eps_top: control outputs known once both resets have acted
module eps_reset_tb;

  import eps_pkg::*;

  logic clk;
  logic rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [DESC_WIDTH-1:0] desc_data;
  logic [LANES*SAMPLE_WIDTH-1:0] dac_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  eps_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dac_data(dac_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // A reset named by +hold_off=sample or +hold_off=ring is never applied, to show the check failing
  string hold_off;
  int failures;
  int sample_edges;
  int ring_edges;
  bit sample_low_seen;
  bit ring_low_seen;
  int sample_since_low;
  int ring_since_low;
  bit both_released;
  int ring_since_release;
  bit handshake_armed;
  int handshake_edges;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("hold_off=%s", hold_off)) begin
      hold_off = "none";
    end
    desc_valid = 1'b0;
    desc_data = '0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = (hold_off == "sample") ? 1'b1 : 1'b0;
    ring_rst_n = (hold_off == "ring") ? 1'b1 : 1'b0;

    // Both resets for the 6 ring cycles that the interface asks for at power-up, then 100 ring
    // cycles of idle operation. The handshake has no reset of its own and becomes known only
    // through the clear of this overlap, so we keep it at the minimum to check that it suffices.
    #60;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #1000;
    if (sample_edges == 0 || ring_edges == 0 || handshake_edges == 0) begin
      report("no edges checked");
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS (%0d clk and %0d ring_clk edges checked, handshake on %0d clk edges)",
               sample_edges, ring_edges, handshake_edges);
    end else begin
      $display("RESET XCHECK FAIL (%0d unknown outputs)", failures);
    end
    $finish;
  end

  function automatic void report(string text);
    failures++;
    if (failures <= 10) begin
      $error("%s", text);
    end
  endfunction

  // Sample domain: desc_ready from the cycle after the first low edge, dac_data from edge r + 2
  always @(posedge clk) begin
    if (sample_low_seen) begin
      sample_since_low++;
    end
    if (sample_since_low >= 1) begin
      sample_edges++;
      if ($isunknown(desc_ready)) begin
        report($sformatf("desc_ready unknown at %0t", $realtime));
      end
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out unknown at %0t", $realtime));
      end
    end
    // Handshake registers of the register bank. The response flag only counts while the
    // acknowledge is high, since it is taken with every rise of the acknowledge and not before.
    if (handshake_armed) begin
      handshake_edges++;
      if ($isunknown({dut.u_reg_bank.state, dut.u_reg_bank.acknowledge, dut.u_reg_bank.in_reset,
                      dut.u_reg_bank.clear_grant, dut.u_reg_bank.request_sync,
                      dut.u_reg_bank.clear_request_sync})) begin
        report($sformatf("register bank handshake unknown at %0t", $realtime));
      end
      if (dut.u_reg_bank.acknowledge !== 1'b0 && $isunknown(dut.u_reg_bank.response_refused)) begin
        report($sformatf("register bank refusal flag unknown with the acknowledge at %0t", $realtime));
      end
    end
    if (sample_since_low >= 3 && dac_data !== '0) begin
      report($sformatf("dac_data not zero after reset at %0t: %h", $realtime, dac_data));
    end
    if (rst_n === 1'b0) begin
      sample_low_seen = 1'b1;
    end
  end

  // Ring domain: the node's outputs from the cycle after the first low edge
  always @(posedge ring_clk) begin
    if (ring_low_seen) begin
      ring_since_low++;
    end

    // Handshake from the third ring_clk edge after the one that first sees both resets ended.
    // The overlap lets the node clear its request by that first edge, and the cleared levels
    // then take two more to come back through the bank and the node's acknowledge synchronizer.
    if (both_released) begin
      ring_since_release++;
    end
    if (ring_since_release >= 3) begin
      handshake_armed = 1'b1;
    end
    if (sample_low_seen && ring_low_seen && rst_n === 1'b1 && ring_rst_n === 1'b1) begin
      both_released = 1'b1;
    end

    if (ring_since_low >= 1) begin
      ring_edges++;
      if ($isunknown({ring_out_frame, ring_out_data})) begin
        report($sformatf("ring output unknown at %0t: frame %b data %h", $realtime, ring_out_frame, ring_out_data));
      end
    end
    // Handshake registers of the ring node
    if (handshake_armed) begin
      if ($isunknown({dut.u_ring_node.request, dut.u_ring_node.releasing, dut.u_ring_node.pending,
                      dut.u_ring_node.clear_request, dut.u_ring_node.sample_in_reset,
                      dut.u_ring_node.clear_grant_sync, dut.u_ring_node.acknowledge_sync})) begin
        report($sformatf("ring node handshake unknown at %0t", $realtime));
      end
    end
    if (ring_rst_n === 1'b0) begin
      ring_low_seen = 1'b1;
    end
  end

  // With a reset held off its domain never arms; judge it from the start instead
  initial begin
    #0.6;
    if (hold_off == "sample") begin
      sample_low_seen = 1'b1;
    end
    if (hold_off == "ring") begin
      ring_low_seen = 1'b1;
    end
  end

endmodule
