// Lane writes and solver reads of each path, bound into thornback for tests/lane_order.sh
module lane_order_check #(
  parameter int LANES = 1
) (
  input logic       clk,
  input logic       rst,
  input logic       lane_start,
  input logic [7:0] lane_write_hit [LANES],
  input logic [7:0] solver_read_hit
);

  // Bank index is {path, set, b}, so banks 4p to 4p+3 belong to path p
  logic [7:0] lane_writes;
  longint now = 0;
  longint lane_begin = 0;
  longint last_write [2] = '{-1, -1};
  longint first_read [2] = '{-1, -1};
  bit read_seen [2] = '{0, 0};
  int update = 0;

  always_comb begin
    lane_writes = '0;
    for (int l = 0; l < LANES; l++)
      lane_writes = lane_writes | lane_write_hit[l];
  end

  // A read in the cycle of a write returns the old word, so a lane write of path p in the
  // cycle of the solver's first read of p, or later in the update, breaks the order.
  always @(posedge clk) begin
    now++;
    if (rst) begin
      read_seen = '{0, 0};
      last_write = '{-1, -1};
    end else begin
      if (lane_start) begin
        update++;
        lane_begin = now;
        read_seen = '{0, 0};
        last_write = '{-1, -1};
        first_read = '{-1, -1};
      end
      for (int p = 0; p < 2; p++) begin
        if (solver_read_hit[4 * p +: 4] != 4'd0 && !read_seen[p]) begin
          read_seen[p] = 1;
          first_read[p] = now;
          if (last_write[p] < 0)
            $error("lane order violated: solver reads path %0d of update %0d before any lane write of it", p, update);
          else
            $display("lane order: update %0d path %0d, last lane write %0d cycles after the lane start, first solver read %0d cycles after it",
                     update, p, last_write[p] - lane_begin, now - last_write[p]);
          if (p == 1 && LANES == 1 && last_write[0] >= 0) begin
            $display("lane order: update %0d, path 1 ends %0d cycles after path 0, %0.2f lane cycles per path and sample",
                     update, last_write[1] - last_write[0], real'(last_write[1] - last_write[0]) / 256.0);
            if (last_write[1] - last_write[0] != 27 * 256)
              $error("lane order: path 1 ends %0d cycles after path 0, specification 27 cycles per sample (6912)",
                     last_write[1] - last_write[0]);
          end
        end
        if (lane_writes[4 * p +: 4] != 4'd0) begin
          if (read_seen[p])
            $error("lane order violated: lane writes path %0d of update %0d at %0d, at or after the solver's first read of it at %0d",
                   p, update, now, first_read[p]);
          last_write[p] = now;
        end
      end
    end
  end

endmodule

bind thornback lane_order_check #(
  .LANES(ACC_LANES)
) u_lane_order (
  .clk(clk),
  .rst(rst),
  .lane_start(lane_start),
  .lane_write_hit(lane_write_hit),
  .solver_read_hit(solver_read_hit)
);
