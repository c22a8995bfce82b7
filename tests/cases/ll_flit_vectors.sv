// Flit codec vectors
// CRC and FEC check bytes computed by an independent script from the
// specification's CRC-64 and Reed-Solomon definitions. The CRC matches
// the published check value of CRC-64/WE (62EC59E3F1A4F00A for "123456789"
// with the final inversion), which uses the same polynomial and initial value.
package ll_flit_vectors;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNT = 4;

  localparam bit [63:0] CRC [COUNT] = '{
    64'h2317ac720d4a7b4f,
    64'h47226e2e6b4249d1,
    64'h1dfd02e726f081f7,
    64'h143206ad20da004f
  };

  // Bytes 255 down to 250
  localparam bit [47:0] CHECK [COUNT] = '{
    48'h08225bbd7a2f,
    48'hf777fee281e2,
    48'ha6dd15189e4d,
    48'h11a8bd61336f
  };

  // Bytes 0 to 241 of each vector
  function automatic bit [2047:0] pattern(int index);
    bit [2047:0] f;
    f = '0;
    for (int j = 0; j < 242; j++) begin
      case (index)
        1: f[8*j +: 8] = 8'((j * 37 + 11) & 255);
        2: f[8*j +: 8] = 8'hFF;
        3: f[8*j +: 8] = (j == 0) ? 8'h01 : 8'h00;
        default: f[8*j +: 8] = 8'h00;
      endcase
    end
    return f;
  endfunction

endpackage
