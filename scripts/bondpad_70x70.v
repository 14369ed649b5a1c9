// Bond pad of the pad ring, which drives nothing
`timescale 1ns/10ps
module bondpad_70x70 (
  input wire pad
);
endmodule
