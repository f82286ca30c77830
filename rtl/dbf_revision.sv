// Revision number built from one kit tie cell per bit, so that metal alone can change it.
module dbf_revision #(
  parameter logic [11:0] VALUE = 12'h000
) (
  output logic [11:0] revision
);

  for (genvar b = 0; b < 12; b++) begin : gen_bit
    if (VALUE[b]) begin : gen_high
      TIEHIx1_ASAP7_75t_R tie (
        .H (revision[b])
      );
    end else begin : gen_low
      TIELOx1_ASAP7_75t_R tie (
        .L (revision[b])
      );
    end
  end

endmodule
