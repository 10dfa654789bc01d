// Round-robin arbiter

module sched_rr_arbiter (
  input  wire [15:0] request,
  input  wire [3:0]  pointer,
  output wire [15:0] grant,
  output wire [3:0]  grant_index,
  output wire        grant_any
);

  wire [15:0] upper_mask;
  wire [31:0] doubled;
  wire [79:0] pair_prefix;
  wire [31:0] earlier;
  wire [31:0] first;

  genvar h;
  genvar level;

  // Place the requests at or after the pointer below all requests
  // The first set bit of this double-width vector is the round-robin
  // winner, so no wrap-around logic is needed.
  assign upper_mask = 16'hffff << pointer;
  assign doubled = {request, request & upper_mask};

  // Form prefix ORs of bit pairs in five levels (Han-Carlson)
  // Kogge-Stone spans keep every fanout at two. A Sklansky tree has fewer
  // gates, but its fanouts of up to eight map to much slower ASAP7 logic.
  generate
    for (h = 0; h < 16; h = h + 1) begin : pair
      assign pair_prefix[h] = doubled[2*h+1] | doubled[2*h];
    end

    for (level = 1; level < 5; level = level + 1) begin : span
      for (h = 0; h < 16; h = h + 1) begin : pair_slice
        if (h >= (1 << (level - 1))) begin : merge
          assign pair_prefix[16*level + h] = pair_prefix[16*(level-1) + h] | pair_prefix[16*(level-1) + h - (1 << (level - 1))];
        end
        else begin : pass
          assign pair_prefix[16*level + h] = pair_prefix[16*(level-1) + h];
        end
      end
    end
  endgenerate

  // Fill in the requests before every bit
  assign earlier[0] = 1'b0;
  assign earlier[1] = doubled[0];

  generate
    for (h = 1; h < 16; h = h + 1) begin : fill
      assign earlier[2*h] = pair_prefix[64 + h - 1];
      assign earlier[2*h+1] = pair_prefix[64 + h - 1] | doubled[2*h];
    end
  endgenerate

  // Keep the first request and fold both halves
  assign first = doubled & ~earlier;
  assign grant = first[15:0] | first[31:16];
  assign grant_any = pair_prefix[79];

  // Encode the one-hot grant
  assign grant_index[0] = |(grant & 16'haaaa);
  assign grant_index[1] = |(grant & 16'hcccc);
  assign grant_index[2] = |(grant & 16'hf0f0);
  assign grant_index[3] = |(grant & 16'hff00);

endmodule
