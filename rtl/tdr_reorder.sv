// Reorder banks of match and flow and the per-row beat registers of phase A.
module tdr_reorder
  import tdr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(GROUP_ROWS),
  localparam int ADDR_BITS = ROW_BITS + 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic match_write,
  input  logic match_write_bank,
  input  logic [ADDR_BITS-1:0] match_write_addr,
  input  logic [4*PIXEL_BITS-1:0] match_write_data,
  input  logic flow_write,
  input  logic flow_write_bank,
  input  logic [ADDR_BITS-1:0] flow_write_addr,
  input  logic [4*GUIDE_BITS-1:0] flow_write_data,
  output logic match_hold,
  output logic flow_hold,
  input  logic read,
  input  logic read_bank,
  input  logic [ADDR_BITS-1:0] read_addr,
  input  logic [LANES-1:0][2:0] pick,
  output logic [LANES-1:0][PIXEL_BITS-1:0] match_px,
  output logic [LANES-1:0][GUIDE_BITS-1:0] guide_px
);

  localparam int MACROS = (GROUP_BEATS + 255) / 256;

  // At two lanes each bank is one macro. Other lane counts pack both banks
  // of a stream into LANES macros (tdr_reorder_store).
  localparam int SPLIT_BANKS = (LANES == 2) ? 2 : 0;

  logic [9:0] match_waddr;
  logic [9:0] flow_waddr;
  logic [9:0] raddr;

  assign match_waddr = 10'(match_write_addr);
  assign flow_waddr = 10'(flow_write_addr);
  assign raddr = 10'(read_addr);

  // BANKS
  logic [1:0][MACROS-1:0][127:0] match_rdata;
  logic [1:0][MACROS-1:0][127:0] flow_rdata;

  for (genvar b = 0; b < SPLIT_BANKS; b++) begin : g_bank
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      logic read_here;
      logic match_here;
      logic flow_here;

      assign read_here = read && read_bank == 1'(b) && int'(raddr[9:8]) == m;
      assign match_here = match_write && match_write_bank == 1'(b) && int'(match_waddr[9:8]) == m;
      assign flow_here = flow_write && flow_write_bank == 1'(b) && int'(flow_waddr[9:8]) == m;

      tdr_sram_256x128 u_match (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (match_here | read_here),
        .we      (match_here),
        .addr    (match_here ? match_waddr[7:0] : raddr[7:0]),
        .wdata   (128'(match_write_data)),
        .rdata   (match_rdata[b][m])
      );

      tdr_sram_256x128 u_flow (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (flow_here | read_here),
        .we      (flow_here),
        .addr    (flow_here ? flow_waddr[7:0] : raddr[7:0]),
        .wdata   (128'(flow_write_data)),
        .rdata   (flow_rdata[b][m])
      );

      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(read_here && (match_here || flow_here)))
            else $error("%m: reorder bank written and read in one cycle");
        end
      end
    end
  end

  // READ TAGS
  // Read data is in the wrapper register two cycles after the request.
  logic [1:0] tag_valid;
  logic [1:0] tag_bank;
  logic [1:0][1:0] tag_macro;
  logic [1:0][ROW_BITS-1:0] tag_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_bank <= '0;
      tag_macro <= '0;
      tag_row <= '0;
    end else begin
      tag_valid <= {tag_valid[0], read};
      tag_bank <= {tag_bank[0], read_bank};
      tag_macro <= {tag_macro[0], raddr[9:8]};
      tag_row <= {tag_row[0], read_addr[ADDR_BITS-1:6]};
    end
  end

  logic [4*PIXEL_BITS-1:0] match_word;
  logic [4*GUIDE_BITS-1:0] flow_word;

  if (LANES == 2) begin : g_split
    assign match_word = match_rdata[tag_bank[1]][int'(tag_macro[1]) % MACROS][4*PIXEL_BITS-1:0];
    assign flow_word = flow_rdata[tag_bank[1]][int'(tag_macro[1]) % MACROS][4*GUIDE_BITS-1:0];
    assign match_hold = 1'b0;
    assign flow_hold = 1'b0;
  end else begin : g_packed
    tdr_reorder_store #(
      .WIDTH (4*PIXEL_BITS)
    ) u_match (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .write       (match_write),
      .write_bank  (match_write_bank),
      .write_addr  (match_write_addr),
      .write_data  (match_write_data),
      .hold        (match_hold),
      .read        (read),
      .read_bank   (read_bank),
      .read_addr   (read_addr),
      .read_word   (match_word)
    );

    tdr_reorder_store #(
      .WIDTH (4*GUIDE_BITS)
    ) u_flow (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .write       (flow_write),
      .write_bank  (flow_write_bank),
      .write_addr  (flow_write_addr),
      .write_data  (flow_write_data),
      .hold        (flow_hold),
      .read        (read),
      .read_bank   (read_bank),
      .read_addr   (read_addr),
      .read_word   (flow_word)
    );
  end

  // BEAT REGISTERS
  logic [GROUP_ROWS-1:0][3:0][PIXEL_BITS-1:0] match_beat;
  logic [GROUP_ROWS-1:0][3:0][GUIDE_BITS-1:0] flow_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_beat <= '0;
      flow_beat <= '0;
    end else if (tag_valid[1]) begin
      match_beat[tag_row[1]] <= match_word;
      flow_beat[tag_row[1]] <= flow_word;
    end
  end

  // PIXEL SELECT
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2 * l:0][PIXEL_BITS-1:0] match_delay;
    logic [2 * l:0][GUIDE_BITS-1:0] guide_delay;
    logic [ROW_BITS-1:0] row;

    assign row = ROW_BITS'(2 * l) + ROW_BITS'(pick[l][2]);

    always_ff @(posedge clk) begin
      if (rst) begin
        match_delay <= '0;
        guide_delay <= '0;
      end else begin
        match_delay[0] <= match_beat[row][pick[l][1:0]];
        guide_delay[0] <= flow_beat[row][pick[l][1:0]];
        for (int k = 1; k <= 2 * l; k++) begin
          match_delay[k] <= match_delay[k - 1];
          guide_delay[k] <= guide_delay[k - 1];
        end
      end
    end

    assign match_px[l] = match_delay[2 * l];
    assign guide_px[l] = guide_delay[2 * l];
  end

endmodule
