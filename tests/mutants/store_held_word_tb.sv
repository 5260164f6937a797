// The test-mode bench with pictures tall enough to reach every store bank.
module store_held_word_tb;

  memory_test_mode_tb bench ();

  // The bench draws two or three macroblock rows, which reach banks 0 to 2
  // alone, so the height given by +height replaces its draw.
  int height;

  initial begin
    if ($value$plusargs("height=%d", height)) force bench.height = height;
  end

endmodule
