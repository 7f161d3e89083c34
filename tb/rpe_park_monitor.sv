// Stash park monitor

module rpe_park_monitor #(
  parameter int BUFFER = 16
) (
  input logic              clk,
  input logic              rst,
  input logic [BUFFER-1:0] stash_entry,
  input logic              query_fetching
);

  int unsigned stashes = 0;
  int unsigned parks [BUFFER];
  int unsigned parks_total = 0;
  string       chosen;

  initial begin
    foreach (parks[entry]) parks[entry] = 0;
  end

  // Count each stash, and the ones parked behind a read of their slot
  always @(posedge clk) begin
    if (rst !== 1'b1) begin
      for (int entry = 0; entry < BUFFER; entry++) begin
        if (stash_entry[entry] === 1'b1) begin
          stashes++;
          if (query_fetching === 1'b1) begin
            parks[entry]++;
            parks_total++;
          end
        end
      end
    end
  end

  // Print the figures of the send run before its verdict
  always @(rpe_tb.run_done) begin
    if ($value$plusargs("test=%s", chosen) && chosen == "send") begin
      $display("FIGURE stashes %0d", stashes);
      $display("FIGURE stash_parks %0d", parks_total);
      for (int entry = 0; entry < BUFFER; entry++) $display("FIGURE stash_parks_entry_%0d %0d", entry, parks[entry]);
    end
  end

endmodule

// The sign-off runs the bench on netlists, where this module has no place to bind,
// so only the simulator runs of mk/sim.mk compile this file.
bind rpe_put_segmenter rpe_park_monitor #(.BUFFER(BUFFER)) u_park_monitor (
  .clk            (clk),
  .rst            (rst),
  .stash_entry    (stash_entry),
  .query_fetching (query_fetching)
);
