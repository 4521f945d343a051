// ============================================================================
// rcb_bank.sv               Ping-pong SRAM pair of one receiver
// ============================================================================

module rcb_bank (
  input  logic             clk,
  input  logic             write_enable,
  input  logic             write_bank,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic             update_read,
  input  logic             update_bank,
  input  logic [7:0]       update_address,
  input  logic             drain_read,
  input  logic             drain_bank,
  input  logic [7:0]       drain_address,
  output logic [1:0][31:0] read_data
);

  logic [1:0]       write_select;
  logic [1:0]       update_select;
  logic [1:0]       drain_select;
  logic [1:0]       read_select;
  logic [1:0][7:0]  read_address;

  // Port select
  // An update read and a drain read never fall on the same macro in one
  // cycle, so the drain address simply takes priority.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_select[b]  = write_enable & (write_bank == 1'(b));
      update_select[b] = update_read & (update_bank == 1'(b));
      drain_select[b]  = drain_read & (drain_bank == 1'(b));
      read_select[b]   = update_select[b] | drain_select[b];
      read_address[b]  = drain_select[b] ? drain_address : update_address;
    end
  end

  // Port 1 collisions
  // The control unit keeps drain reads of a late frame clear of the update
  // reads of the next frame in the same bank. A collision would hand one of
  // the two reads the other's word without any flag.
  always_ff @(posedge clk) begin
    assert (!(|(update_select & drain_select)));
  end

  // Macros
  rcb_sram u_sram0 (
    .clk           (clk),
    .write_enable  (write_select[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_select[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  rcb_sram u_sram1 (
    .clk           (clk),
    .write_enable  (write_select[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_select[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

endmodule
