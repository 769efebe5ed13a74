// Operand selection check
//
// A lane's operand stage reads its context entry as the OR of the entries that the plan selects
// (rtl/bfu_lane_operand.sv). That is the entry itself only while at most one context matches the plan
// slot, which is what this monitor checks at every rising edge of every lane's scheduler. It also counts
// the edges with a match, so that a run that never reaches the selection cannot pass unseen.

package bfu_select_check_pkg;
  longint selected = 0;
  longint multiple = 0;
  longint unknown = 0;
endpackage

module bfu_select_check #(
  parameter int CONTEXTS = 6
) (
  input logic                clk,
  input logic                scan_en,
  input logic                reset,
  input logic [CONTEXTS-1:0] plan_match
);
  import bfu_select_check_pkg::*;

  // Judge from the first reset on, and nothing from a scan shift until the reset that follows it
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0) checking <= 1'b0;
    else if (reset === 1'b1) checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (!checking || scan_en !== 1'b0 || reset !== 1'b0) begin
      // Judge nothing here
    end else if ($isunknown(plan_match)) begin
      unknown++;
      if (unknown == 1) $display("select check: unknown plan match %b at %m, time %0t", plan_match, $time);
    end else if (!$onehot0(plan_match)) begin
      multiple++;
      if (multiple == 1) $display("select check: plan match %b selects more than one context at %m, time %0t",
                                  plan_match, $time);
    end else if (plan_match != '0) begin
      selected++;
    end
  end
endmodule

module bfu_select_summary;
  import bfu_select_check_pkg::*;

  final begin
    $display("select check: %0d edges with one context selected, %0d with more than one, %0d unknown",
             selected, multiple, unknown);
    if (multiple != 0 || unknown != 0 || selected == 0) $display("SELECT CHECK FAIL");
    else $display("SELECT CHECK PASS");
  end
endmodule

bind bfu_lane_scheduler bfu_select_check #(.CONTEXTS(CONTEXTS)) u_select_check (
  .clk(clk), .scan_en(scan_en), .reset(reset), .plan_match(plan_match));
bind bfu_tb bfu_select_summary u_select_summary ();
