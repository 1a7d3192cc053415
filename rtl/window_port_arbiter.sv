module window_port_arbiter (
  input  logic       fa_even_req,
  input  logic [6:0] fa_even_addr,
  output logic       fa_even_gnt,
  input  logic       fa_odd_req,
  input  logic [6:0] fa_odd_addr,
  output logic       fa_odd_gnt,
  input  logic       sa_even_req,
  input  logic [6:0] sa_even_addr,
  output logic       sa_even_gnt,
  input  logic       sa_odd_req,
  input  logic [6:0] sa_odd_addr,
  output logic       sa_odd_gnt,
  output logic       even_read_enable,
  output logic [6:0] even_read_address,
  output logic       odd_read_enable,
  output logic [6:0] odd_read_address
);

  // first pass ahead of the second
  assign fa_even_gnt = fa_even_req;
  assign sa_even_gnt = sa_even_req & ~fa_even_req;
  assign even_read_enable = fa_even_req | sa_even_req;
  assign even_read_address = fa_even_req ? fa_even_addr : sa_even_addr;

  assign fa_odd_gnt = fa_odd_req;
  assign sa_odd_gnt = sa_odd_req & ~fa_odd_req;
  assign odd_read_enable = fa_odd_req | sa_odd_req;
  assign odd_read_address = fa_odd_req ? fa_odd_addr : sa_odd_addr;

endmodule
