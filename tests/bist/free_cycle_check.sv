// Fails a run where a macro access comes in the clk cycle before, of or after a change of A_BIST_EN.
module free_cycle_check (
  input logic clk,
  input logic macro_enable,               // A_MEN
  input logic macro_bist_enable,          // A_BIST_EN
  input logic macro_bist_memory_enable    // A_BIST_MEN
);

  // EDGES
  // An access is A_MEN or A_BIST_MEN high at a rising edge of clk. A change
  // of A_BIST_EN belongs to the edge that launched it, and that edge, the one
  // before and the one after must carry no access. The pins are read at each
  // rising edge before the edge's own updates.
  logic       enable_before;
  logic [1:0] access_before = 2'b00;      // accesses one and two edges back
  bit         known_before = 1'b0;
  int         rises = 0;
  int         falls = 0;
  int         unclocked = 0;
  int         failures = 0;

  // A change between edges comes from a reset or from test_mode, which cut
  // the self-test pins off, or give them back, wherever the test stands. It is
  // counted apart and not judged, because no edge launched it.
  realtime rise_time = -1.0;
  bit      between_edges = 1'b0;

  always @(posedge clk) rise_time = $realtime;

  always @(macro_bist_enable) begin
    if ($realtime != rise_time) between_edges = 1'b1;
  end

  logic  access;
  logic  known;
  string edge_name;

  always @(posedge clk) begin
    access = (macro_enable === 1'b1) || (macro_bist_memory_enable === 1'b1);
    known  = !$isunknown(macro_bist_enable);

    if (known && known_before && macro_bist_enable != enable_before) begin
      if (macro_bist_enable) rises++;
      else falls++;

      if (between_edges) begin
        unclocked++;
      end else begin
        if (access_before[1]) edge_name = "before the change";
        else if (access_before[0]) edge_name = "of the change";
        else edge_name = "after the change";
        assert (!access_before[1] && !access_before[0] && !access)
        else begin
          failures++;
          $error("free cycle check: A_BIST_EN of %m %s at %0t with a macro access at the edge %s",
                 macro_bist_enable ? "rose" : "fell", $realtime, edge_name);
        end
      end
    end

    between_edges = 1'b0;
    enable_before = macro_bist_enable;
    known_before  = known;
    access_before = {access_before[0], access};
  end

  // The closing line starts with "- ", as the simulators' own notes do, so
  // that the bench's last line stays its verdict.
  final $display("- free cycle check: %m: A_BIST_EN rose %0d and fell %0d times, %0d changes between edges, %0d without a free cycle",
                 rises, falls, unclocked, failures);

endmodule
