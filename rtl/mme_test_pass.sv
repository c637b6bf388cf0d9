// Passes a signal only in test mode. Synthesis keeps this module whole, so that with test mode
// held low its output is a constant and the signal ends at this gate in functional mode: the raw
// core reset then reaches nothing but the synchronizers' first stages, as the crossing check
// traces it.
(* keep_hierarchy *)
module mme_test_pass (
  input  logic test_mode,
  input  logic in,
  output logic out
);

  assign out = test_mode & in;

endmodule
