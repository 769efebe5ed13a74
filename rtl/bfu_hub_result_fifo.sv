// Result FIFO with a registered head

module bfu_hub_result_fifo (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         open,
  input  logic         write,
  input  logic [587:0] write_data,
  input  logic         res_ready,
  output logic         res_valid,
  output logic [587:0] res_data,
  output logic [3:0]   occupancy
);

  // The head register and seven entries behind it make eight
  localparam int ENTRIES = 7;

  logic [ENTRIES-1:0][587:0] storage;
  logic [2:0]   count;
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [587:0] oldest;
  logic         storage_empty;
  logic         head_free;
  logic         head_load;
  logic         head_from_write;
  logic         push;
  logic         pull;
  logic         res_valid_next;
  logic         control_enable;
  logic         head_clock;
  logic         control_clock;

  // Refill the head from the entries, or straight from the collector when they are empty
  assign storage_empty = count == 3'd0;
  assign head_free = ~res_valid | res_ready;
  assign head_load = head_free & (~storage_empty | write);
  assign head_from_write = head_free & storage_empty;
  assign pull = head_free & ~storage_empty;
  assign push = write & ~head_from_write;
  assign res_valid_next = open & (~head_free | ~storage_empty | write);

  always_comb begin
    oldest = 588'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == 3'(i)) begin
        oldest = storage[i];
      end
    end
  end

  bfu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    res_data <= storage_empty ? write_data : oldest;
  end

  // Track the entries
  assign control_enable = write | res_valid | ~open | reset;

  bfu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    res_valid <= res_valid_next;
    if (reset) begin
      count <= 3'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pull);
      if (pull) begin
        read_pointer <= (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
    end
  end

  // Write the entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_enable;
    logic         entry_clock;
    logic [587:0] entry;

    assign entry_enable = push & (write_pointer == 3'(i));

    bfu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  assign occupancy = 4'(res_valid) + 4'(count);

`ifndef SYNTHESIS
  // Start checking after the first reset, since a random start state breaks every invariant
  bit checking = 1'b0;

  // A scan shift loads every register, so stop checking while scan_en is high, until the reset that follows it
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset) begin
      checking <= 1'b1;
    end
  end

  // Check that hold is raised early enough
  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset && open) begin
      assert (!(write && !res_ready && occupancy == 4'd8))
        else $error("result FIFO overflows");
    end
  end
`endif

endmodule
