// Lane count check

module lanes_check;

  import attn_pkg::*;

  // Stop elaboration on an unsupported lane count
  if (LANES != 8 && LANES != 16) begin : gen_bad_lanes
    $error("LANES must be 8 or 16");
  end

endmodule
