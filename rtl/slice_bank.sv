// ============================================================================
// slice_bank.sv
// Estimate bank and its port select
// ============================================================================

module slice_bank (
  input  logic         clk,

  input  logic         despread_read,
  input  logic [7:0]   read_address,
  input  logic         despread_write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         search_read,
  input  logic [7:0]   search_address,

  output logic [127:0] read_data
);

  // The despread pipeline never reads and writes one bank in the same cycle,
  // and it takes the port from a search read.
  logic       enable;
  logic [7:0] address;

  assign enable = despread_read | despread_write | search_read;

  always_comb begin
    if (despread_write)
      address = write_address;
    else if (despread_read)
      address = read_address;
    else
      address = search_address;
  end

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (despread_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
