// Route unit

module ll_route
  import ll_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [11:0]  cfg_port_id,
  input  logic         early_valid,
  input  logic [159:0] early_hdr,
  input  logic         chk_valid,
  input  logic [159:0] chk_hdr,
  input  logic         accept,
  output logic         route_valid,
  output logic [3:0]   route_port,
  output logic [1:0]   route_vc,
  output logic         route_config,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_data
);

  logic [11:0]  early_dpid;
  logic [15:0]  early_cfg_addr;

  logic [7:0]   lookup_word_q;
  logic [7:0]   config_word_q;
  logic [3:0]   lookup_entry_q;
  logic [3:0]   lookup_mclass_q;
  logic         config_read;

  logic [255:0] written;
  logic [31:0]  vc_remap;
  logic [127:0] table_read;
  logic [7:0]   table_entry;
  logic [7:0]   flag_word;
  logic         word_written;
  logic         word_written_q;

  logic         config_accept;
  logic         config_pending;
  logic         merge_written;
  logic         route_write;
  logic         remap_write;
  logic [127:0] merged_word;

  logic         table_enable;
  logic [7:0]   table_address;

  // read the DPID's word in cycle 5
  assign early_dpid = early_hdr[HDR_DPID_LSB +: PORT_ID_BITS];
  assign early_cfg_addr = early_hdr[HDR_CFG_ADDR_LSB +: 16];

  always_ff @(posedge clk) begin
    if (reset) begin
      config_read <= 1'b0;
    end else begin
      config_read <= early_valid & (early_dpid == cfg_port_id);
    end
    lookup_word_q <= early_dpid[11:4];
    config_word_q <= early_cfg_addr[11:4];
    lookup_entry_q <= early_dpid[3:0];
    lookup_mclass_q <= early_hdr[HDR_MCLASS_LSB +: 4];
  end

  // pick the entry out of the word in cycle 6
  // A flit addressed to this port reads the word of its configuration
  // address in this cycle too. This keeps the port ID compare out of the path
  // from the patched header to the table. Such a flit is never routed, and
  // its entry may come from a word never written, so route_valid is forced
  // low for it.
  assign table_entry = table_read[8 * lookup_entry_q +: 8];
  assign flag_word = config_read ? config_word_q : lookup_word_q;
  assign word_written = written[flag_word];

  always_ff @(posedge clk) begin
    if (reset) begin
      route_valid <= 1'b0;
      route_config <= 1'b0;
    end else begin
      route_valid <= word_written & table_entry[0] & ~config_read;
      route_config <= config_read;
    end
    route_port <= table_entry[4:1];
    route_vc <= vc_remap[2 * lookup_mclass_q +: 2];
    word_written_q <= word_written;
  end

  // take an accepted configuration write in cycle 7
  assign config_accept = chk_valid & accept & route_config & (chk_hdr[HDR_TYPE_LSB +: 2] == TYPE_PAYLOAD);

  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b0;
    end else begin
      config_pending <= config_accept;
    end
    if (config_accept) begin
      cfg_addr <= chk_hdr[HDR_CFG_ADDR_LSB +: 16];
      cfg_data <= chk_hdr[HDR_CFG_DATA_LSB +: 32];
      merge_written <= word_written_q;
    end
  end

  // write the merged word or VC_REMAP in cycle 8
  // The macro output still holds the word that the configuration read
  // fetched, because the next access comes no earlier than the next flit's
  // cycle 5.
  assign route_write = config_pending & (cfg_addr[15:12] == 4'd0);
  assign remap_write = config_pending & (cfg_addr == CFG_VC_REMAP);

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      if (cfg_addr[3:0] == entry[3:0]) begin
        merged_word[8 * entry +: 8] = cfg_data[7:0];
      end else begin
        merged_word[8 * entry +: 8] = table_read[8 * entry +: 8] & {8{merge_written}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      vc_remap <= VC_REMAP_RESET;
      cfg_write <= 1'b0;
    end else begin
      if (route_write) begin
        written[cfg_addr[11:4]] <= 1'b1;
      end
      if (remap_write) begin
        vc_remap <= cfg_data;
      end
      cfg_write <= config_pending;
    end
  end

  // share the table port
  assign table_enable = early_valid | config_read | route_write;
  assign table_address = route_write ? cfg_addr[11:4] : config_read ? config_word_q : early_dpid[11:4];

  ll_sram_route u_table (
    .clk(clk),
    .enable(table_enable),
    .write(route_write),
    .address(table_address),
    .write_data(merged_word),
    .read_data(table_read)
  );

  // one request per cycle on the table port
  assert property (@(posedge clk) disable iff (reset) !(early_valid && (config_read || route_write)));
  assert property (@(posedge clk) disable iff (reset) !(config_read && route_write));

endmodule
