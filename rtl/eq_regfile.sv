module eq_regfile
  import eq_pkg::*;
(
  // hclk side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  // clk side
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        cfg_adapt,
  output logic        cfg_observe,
  output logic [15:0] cfg_amp,
  output logic [3:0]  cfg_soft_shift,
  output logic [3:0]  cfg_step,
  output logic [15:0] cfg_noise,
  output logic [7:0]  cfg_threshold,
  output logic [7:0]  cfg_min_changes,
  input  logic        inc_detect,
  input  logic        inc_busy,
  input  logic        inc_seed
);

  // crossing signals: the two reset states and the two handshakes
  logic        hclk_active;
  logic        clk_in_reset;
  logic [58:0] settings_word;
  logic        settings_request;
  logic        settings_ack;
  logic [47:0] status_word;
  logic        status_request;
  logic        status_ack;

  eq_regfile_hclk u_hclk (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .hclk_active     (hclk_active),
    .clk_in_reset    (clk_in_reset),
    .settings_word   (settings_word),
    .settings_request(settings_request),
    .settings_ack    (settings_ack),
    .status_word     (status_word),
    .status_request  (status_request),
    .status_ack      (status_ack)
  );

  eq_regfile_clk u_clk (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .clk_in_reset    (clk_in_reset),
    .hclk_active     (hclk_active),
    .settings_word   (settings_word),
    .settings_request(settings_request),
    .settings_ack    (settings_ack),
    .status_word     (status_word),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .cfg_adapt       (cfg_adapt),
    .cfg_observe     (cfg_observe),
    .cfg_amp         (cfg_amp),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_step        (cfg_step),
    .cfg_noise       (cfg_noise),
    .cfg_threshold   (cfg_threshold),
    .cfg_min_changes (cfg_min_changes),
    .inc_detect      (inc_detect),
    .inc_busy        (inc_busy),
    .inc_seed        (inc_seed)
  );

endmodule
