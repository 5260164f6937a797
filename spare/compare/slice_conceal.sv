// Spare-cell revision and memory BIST derivative side by side, compared at every output and macro pin.
module slice_conceal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // LINK TOKENS
  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [47:0]  tok_data,

  // MOTION FIELD
  input  logic         mf_valid,
  output logic         mf_ready,
  input  logic [47:0]  mf_data,

  // RELEASE AND DISPLAY START
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [31:0]  rel_data,
  input  logic         rel_start,
  input  logic [3:0]   rel_start_tag,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // FRAME STORE READ
  output logic         fs_arvalid,
  input  logic         fs_arready,
  output logic [31:0]  fs_araddr,
  output logic [7:0]   fs_arlen,
  output logic [2:0]   fs_arsize,
  output logic [1:0]   fs_arburst,
  output logic [3:0]   fs_arcache,
  output logic [2:0]   fs_arprot,
  input  logic         fs_rvalid,
  output logic         fs_rready,
  input  logic [127:0] fs_rdata,
  input  logic [1:0]   fs_rresp,
  input  logic         fs_rlast,

  // FRAME STORE WRITE
  output logic         fs_awvalid,
  input  logic         fs_awready,
  output logic [31:0]  fs_awaddr,
  output logic [7:0]   fs_awlen,
  output logic [2:0]   fs_awsize,
  output logic [1:0]   fs_awburst,
  output logic [3:0]   fs_awcache,
  output logic [2:0]   fs_awprot,
  output logic         fs_wvalid,
  input  logic         fs_wready,
  output logic [127:0] fs_wdata,
  output logic [15:0]  fs_wstrb,
  output logic         fs_wlast,
  input  logic         fs_bvalid,
  output logic         fs_bready,
  input  logic [1:0]   fs_bresp
);

  // REFERENCE OUTPUTS
  logic [8:0]     reference_scan_out;
  logic           reference_tok_ready;
  logic           reference_mf_ready;
  logic           reference_rel_valid;
  logic [31:0]    reference_rel_data;
  logic           reference_cfg_ack;
  logic [31:0]    reference_cfg_rdata;
  logic           reference_fs_arvalid;
  logic [31:0]    reference_fs_araddr;
  logic [7:0]     reference_fs_arlen;
  logic [2:0]     reference_fs_arsize;
  logic [1:0]     reference_fs_arburst;
  logic [3:0]     reference_fs_arcache;
  logic [2:0]     reference_fs_arprot;
  logic           reference_fs_rready;
  logic           reference_fs_awvalid;
  logic [31:0]    reference_fs_awaddr;
  logic [7:0]     reference_fs_awlen;
  logic [2:0]     reference_fs_awsize;
  logic [1:0]     reference_fs_awburst;
  logic [3:0]     reference_fs_awcache;
  logic [2:0]     reference_fs_awprot;
  logic           reference_fs_wvalid;
  logic [127:0]   reference_fs_wdata;
  logic [15:0]    reference_fs_wstrb;
  logic           reference_fs_wlast;
  logic           reference_fs_bready;

  spare_slice_conceal derivative (.*);

  bist_slice_conceal reference (
    .*,
    .scan_out   (reference_scan_out),
    .tok_ready  (reference_tok_ready),
    .mf_ready   (reference_mf_ready),
    .rel_valid  (reference_rel_valid),
    .rel_data   (reference_rel_data),
    .cfg_ack    (reference_cfg_ack),
    .cfg_rdata  (reference_cfg_rdata),
    .fs_arvalid (reference_fs_arvalid),
    .fs_araddr  (reference_fs_araddr),
    .fs_arlen   (reference_fs_arlen),
    .fs_arsize  (reference_fs_arsize),
    .fs_arburst (reference_fs_arburst),
    .fs_arcache (reference_fs_arcache),
    .fs_arprot  (reference_fs_arprot),
    .fs_rready  (reference_fs_rready),
    .fs_awvalid (reference_fs_awvalid),
    .fs_awaddr  (reference_fs_awaddr),
    .fs_awlen   (reference_fs_awlen),
    .fs_awsize  (reference_fs_awsize),
    .fs_awburst (reference_fs_awburst),
    .fs_awcache (reference_fs_awcache),
    .fs_awprot  (reference_fs_awprot),
    .fs_wvalid  (reference_fs_wvalid),
    .fs_wdata   (reference_fs_wdata),
    .fs_wstrb   (reference_fs_wstrb),
    .fs_wlast   (reference_fs_wlast),
    .fs_bready  (reference_fs_bready)
  );

  // COMPARISON
  // Outputs are sampled on both edges of each clock. The first difference
  // ends the run, so the report names the port that moved first.
  bit differed = 1'b0;

`define compare_port(port) \
    if (!differed && port !== reference_``port) begin \
      differed = 1'b1; \
      $error("port %s differs at %0.3f ns: spare-cell revision %0h, BIST derivative %0h", `"port`", $realtime, port, reference_``port); \
    end

  always @(posedge clk or negedge clk or posedge clk_cfg or negedge clk_cfg) begin
    `compare_port(scan_out)
    `compare_port(tok_ready)
    `compare_port(mf_ready)
    `compare_port(rel_valid)
    `compare_port(rel_data)
    `compare_port(cfg_ack)
    `compare_port(cfg_rdata)
    `compare_port(fs_arvalid)
    `compare_port(fs_araddr)
    `compare_port(fs_arlen)
    `compare_port(fs_arsize)
    `compare_port(fs_arburst)
    `compare_port(fs_arcache)
    `compare_port(fs_arprot)
    `compare_port(fs_rready)
    `compare_port(fs_awvalid)
    `compare_port(fs_awaddr)
    `compare_port(fs_awlen)
    `compare_port(fs_awsize)
    `compare_port(fs_awburst)
    `compare_port(fs_awcache)
    `compare_port(fs_awprot)
    `compare_port(fs_wvalid)
    `compare_port(fs_wdata)
    `compare_port(fs_wstrb)
    `compare_port(fs_wlast)
    `compare_port(fs_bready)
  end

`undef compare_port

  // MACRO PINS
  // Both copies hold the same logic, so every pin that a macro takes on the
  // rising edge of clk is compared as it stands, the self-test pins too,
  // with no mask for cycles without an access.
`define compare_pin(path, pin) \
    if (!differed && derivative.path.pin !== reference.path.pin) begin \
      differed = 1'b1; \
      $error("macro %s pin %s differs at %0.3f ns: spare-cell revision %0h, BIST derivative %0h", `"path`", `"pin`", \
             $realtime, derivative.path.pin, reference.path.pin); \
    end

`define compare_macro(path) \
    `compare_pin(path, A_MEN) \
    `compare_pin(path, A_WEN) \
    `compare_pin(path, A_REN) \
    `compare_pin(path, A_ADDR) \
    `compare_pin(path, A_DIN) \
    `compare_pin(path, A_BM) \
    `compare_pin(path, A_DLY) \
    `compare_pin(path, A_BIST_EN) \
    `compare_pin(path, A_BIST_MEN) \
    `compare_pin(path, A_BIST_WEN) \
    `compare_pin(path, A_BIST_REN) \
    `compare_pin(path, A_BIST_ADDR) \
    `compare_pin(path, A_BIST_DIN) \
    `compare_pin(path, A_BIST_BM)

  always @(posedge clk) begin
    `compare_macro(store.u_bank0.u_macro)
    `compare_macro(store.u_bank1.u_macro)
    `compare_macro(store.u_bank2.u_macro)
    `compare_macro(store.u_bank3.u_macro)
    `compare_macro(store.u_bank4.u_macro)
    `compare_macro(store.u_bank5.u_macro)
    `compare_macro(store.u_bank6.u_macro)
    `compare_macro(store.u_bank7.u_macro)
    `compare_macro(map.u_map0.u_macro)
    `compare_macro(map.u_map1.u_macro)
    `compare_macro(map.u_map2.u_macro)
    `compare_macro(map.u_map3.u_macro)
  end

`undef compare_macro
`undef compare_pin

endmodule
