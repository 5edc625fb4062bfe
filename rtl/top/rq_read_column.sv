// Read mux stage of one reorder column

// Synthesis keeps each column's stage whole, so that ABC cannot regroup the
// chains across the array
(* keep_hierarchy *)
module rq_read_column (
  input  logic         low_select,
  input  logic         high_select,
  input  logic [255:0] low_rdata,
  input  logic [255:0] high_rdata,
  input  logic [255:0] low_in,
  input  logic [255:0] high_in,
  output logic [255:0] low_out,
  output logic [255:0] high_out
);

  // add this column's word to the words passed along the row
  assign low_out  = low_in  | ({256{low_select}}  & low_rdata);
  assign high_out = high_in | ({256{high_select}} & high_rdata);

endmodule
