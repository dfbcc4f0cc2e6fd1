// Index beat count against its mutant

module index_beats_miter (
  input  logic [pbc_pkg::TRIANGLE_COUNT_BITS-1:0] triangles,
  output logic                                    mismatch
);

  assign mismatch = pbc_pkg::index_beats(triangles) != pbc_pkg_mutant::index_beats(triangles);

endmodule
