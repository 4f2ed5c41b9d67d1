module tarawa_id_patch (
  input  wire [2:0]  read_index_n,
  input  wire [31:0] read_data,
  output wire [31:0] hrdata
);

`include "tarawa_id.vh"

  // The released read mux answers zero at INDEX_ID, so the ID's set bits are ORed onto its
  // output. The read-index registers have only inverted outputs in the layout.
  assign hrdata = read_data | ((~read_index_n == INDEX_ID) ? ID_VALUE : 32'd0);

endmodule
