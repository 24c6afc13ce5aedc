// Tree geometry shared by the units of a lane.
package ztd_lane_pkg;

  // A node (r, c) with r, c below 16 has index 16 r + c. A coefficient position is {r, c}
  // with five bits each.

  function automatic logic node_is_ll(input logic [7:0] node, input logic [4:0] ll_size);
    return ({1'b0, node[7:4]} < ll_size) && ({1'b0, node[3:0]} < ll_size);
  endfunction

  // Level of the children of a node.
  function automatic logic [2:0] child_level(input logic [7:0] node, input logic [4:0] ll_size,
                                             input logic [2:0] levels);
    logic [3:0] larger;
    larger = (node[7:4] > node[3:0]) ? node[7:4] : node[3:0];
    if (node_is_ll(node, ll_size)) begin
      return levels;
    end else if (larger[3]) begin
      return 3'd1;
    end else if (larger[2]) begin
      return 3'd2;
    end else if (larger[1]) begin
      return 3'd3;
    end else begin
      return 3'd4;
    end
  endfunction

  // Position of child k of a node.
  function automatic logic [9:0] child_position(input logic [7:0] node, input logic ll,
                                                input logic [1:0] k, input logic [4:0] ll_size);
    logic [4:0] row;
    logic [4:0] col;
    if (ll) begin
      row = {1'b0, node[7:4]} + ((k == 2'd0) ? 5'd0 : ll_size);
      col = {1'b0, node[3:0]} + ((k == 2'd1) ? 5'd0 : ll_size);
    end else begin
      row = {node[7:4], k[1]};
      col = {node[3:0], k[0]};
    end
    return {row, col};
  endfunction

endpackage
