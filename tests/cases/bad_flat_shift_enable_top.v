// atu_top with eight one-flop partitions, where copy 3 takes its scan enable
// from lsu_req_valid, so its flop's SE is not held at 1 in shift
module atu_top (clk, scan_en, lsu_req_valid, scan_in, scan_out);
  input clk;
  input scan_en;
  input lsu_req_valid;
  input scan_in;
  output scan_out;
  wire [8:0] chain;

  assign chain[0] = scan_in;
  assign scan_out = chain[8];
  atu_part \gen_part[0].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[0]), .scan_out(chain[1]));
  atu_part \gen_part[1].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[1]), .scan_out(chain[2]));
  atu_part \gen_part[2].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[2]), .scan_out(chain[3]));
  atu_part \gen_part[3].u_part  (.clk(clk), .scan_en(lsu_req_valid), .scan_in(chain[3]), .scan_out(chain[4]));
  atu_part \gen_part[4].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[4]), .scan_out(chain[5]));
  atu_part \gen_part[5].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[5]), .scan_out(chain[6]));
  atu_part \gen_part[6].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[6]), .scan_out(chain[7]));
  atu_part \gen_part[7].u_part  (.clk(clk), .scan_en(scan_en), .scan_in(chain[7]), .scan_out(chain[8]));
endmodule
