include = "signoff/cpm_top.limits.toml"
design = "designs/cpm_top_clock_eco.json"

# release 1.2: the clock unit's functional ECO on release 1.1.1's routed top (variant
# antenna), in variant clock_eco, with the partition's antenna ECO of release 1.1.1
[vars]
channel_views = "build/cpm_channel/views_antenna"

[files]
synth = "build/cpm_top/results/ihp-sg13g2/cpm_top/clock_eco/1_2_yosys.v"
odb = "build/cpm_top/results/ihp-sg13g2/cpm_top/clock_eco/6_final.odb"
gds = "build/cpm_top/results/ihp-sg13g2/cpm_top/clock_eco/6_final.gds"

[frozen]
start = "build/cpm_top/results/ihp-sg13g2/cpm_top/antenna/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 changes the clock unit alone: its new and removed cells, the reset and enable buffers that planned trees replace, and the diodes of rerouted nets, listed below by group; the fill is placed again, which none of the kept items counts"
# the list is written by scripts/frozen_except.py from the ECO's change list
except = [
  # removed: the clk_cfg synchronizer's two flops, whose work cfg_release takes over
  "u_clock/u_cfg_reset/stage1$_DFF_PN0_",
  "u_clock/u_cfg_reset/stage2$_DFF_PN0_",
  # removed: rst_clk_n's repair buffers
  "place7515",
  "place7517",
  "place7518",
  "place7519",
  "place7584",
  "place7585",
  "place7589",
  "place7591",
  "place7592",
  "place7609",
  "place7611",
  "place7617",
  "place7618",
  "place7619",
  "place7620",
  "place7621",
  "place7622",
  "place7624",
  "place7626",
  "place7635",
  "place7636",
  "place7648",
  "place7650",
  "place7651",
  "place7652",
  "place7654",
  "place7656",
  "place7657",
  "place7658",
  "place7659",
  "place7664",
  "place7665",
  "place7673",
  "place7682",
  "place7684",
  "place7685",
  "place7733",
  "place7734",
  "place7743",
  "place7805",
  "u_global/place7610",
  "u_mbist/place7586",
  "u_power/place7616",
  "u_slice0/place7516",
  "u_slice0/place7520",
  "u_slice0/place7521",
  "u_slice0/place7524",
  "u_slice0/place7530",
  "u_slice0/place7531",
  "u_slice0/place7537",
  "u_slice0/place7538",
  "u_slice0/place7554",
  "u_slice0/place7555",
  "u_slice0/place7556",
  "u_slice0/place7558",
  "u_slice0/place7559",
  "u_slice0/place7560",
  "u_slice0/place7561",
  "u_slice0/place7562",
  "u_slice0/place7563",
  "u_slice0/place7569",
  "u_slice0/place7570",
  "u_slice0/place7571",
  "u_slice0/place7572",
  "u_slice0/place7575",
  "u_slice0/place7576",
  "u_slice0/place7577",
  "u_slice0/place7578",
  "u_slice0/place7579",
  "u_slice0/place7580",
  "u_slice0/place7581",
  "u_slice0/place7582",
  "u_slice0/place7583",
  "u_slice0/u_out/place7542",
  "u_slice0/u_out/place7543",
  "u_slice0/u_out/place7544",
  "u_slice0/u_out/place7545",
  "u_slice0/u_out/place7546",
  "u_slice0/u_out/place7547",
  "u_slice0/u_out/place7548",
  "u_slice0/u_out/place7549",
  "u_slice0/u_out/place7550",
  "u_slice0/u_out/place7551",
  "u_slice0/u_out/place7552",
  "u_slice0/u_out/place7553",
  "u_slice0/u_out/place7587",
  "u_slice0/u_out/place7588",
  "u_slice0/u_seq/place7522",
  "u_slice0/u_seq/place7523",
  "u_slice0/u_seq/place7525",
  "u_slice0/u_seq/place7526",
  "u_slice0/u_seq/place7527",
  "u_slice0/u_seq/place7532",
  "u_slice0/u_seq/place7533",
  "u_slice0/u_seq/place7534",
  "u_slice0/u_seq/place7535",
  "u_slice0/u_seq/place7536",
  "u_slice0/u_seq/place7539",
  "u_slice0/u_seq/place7540",
  "u_slice0/u_seq/place7541",
  "u_slice0/u_seq/place7557",
  "u_slice0/u_seq/place7564",
  "u_slice0/u_seq/place7565",
  "u_slice0/u_seq/place7566",
  "u_slice0/u_seq/place7567",
  "u_slice0/u_seq/place7568",
  "u_slice0/u_seq/place7573",
  "u_slice0/u_seq/place7574",
  "u_slice0/u_table/place7528",
  "u_slice0/u_table/place7529",
  "u_slice1/place7514",
  "u_slice1/place7595",
  "u_slice1/place7606",
  "u_slice1/place7607",
  "u_slice1/place7608",
  "u_slice1/place7623",
  "u_slice1/place7629",
  "u_slice1/place7632",
  "u_slice1/place7633",
  "u_slice1/place7634",
  "u_slice1/place7638",
  "u_slice1/place7645",
  "u_slice1/place7647",
  "u_slice1/place7653",
  "u_slice1/place7655",
  "u_slice1/u_out/place7597",
  "u_slice1/u_out/place7598",
  "u_slice1/u_out/place7599",
  "u_slice1/u_out/place7600",
  "u_slice1/u_out/place7601",
  "u_slice1/u_out/place7602",
  "u_slice1/u_out/place7603",
  "u_slice1/u_out/place7604",
  "u_slice1/u_out/place7605",
  "u_slice1/u_out/place7627",
  "u_slice1/u_out/place7628",
  "u_slice1/u_out/place7630",
  "u_slice1/u_out/place7631",
  "u_slice1/u_seq/place7590",
  "u_slice1/u_seq/place7593",
  "u_slice1/u_seq/place7594",
  "u_slice1/u_seq/place7596",
  "u_slice1/u_seq/place7612",
  "u_slice1/u_seq/place7613",
  "u_slice1/u_seq/place7614",
  "u_slice1/u_seq/place7615",
  "u_slice1/u_seq/place7625",
  "u_slice1/u_seq/place7637",
  "u_slice1/u_seq/place7639",
  "u_slice1/u_seq/place7640",
  "u_slice1/u_seq/place7641",
  "u_slice1/u_seq/place7642",
  "u_slice1/u_seq/place7643",
  "u_slice1/u_seq/place7644",
  "u_slice1/u_seq/place7646",
  "u_slice1/u_seq/place7649",
  "u_slice1/u_seq/place7660",
  "u_slice1/u_seq/place7661",
  "u_slice1/u_table/place7513",
  "u_slice2/place7662",
  "u_slice2/place7663",
  "u_slice2/place7671",
  "u_slice2/place7672",
  "u_slice2/place7676",
  "u_slice2/place7677",
  "u_slice2/place7678",
  "u_slice2/place7697",
  "u_slice2/place7698",
  "u_slice2/place7702",
  "u_slice2/place7703",
  "u_slice2/place7709",
  "u_slice2/place7710",
  "u_slice2/place7711",
  "u_slice2/place7712",
  "u_slice2/place7713",
  "u_slice2/place7714",
  "u_slice2/place7715",
  "u_slice2/place7716",
  "u_slice2/place7717",
  "u_slice2/place7718",
  "u_slice2/place7719",
  "u_slice2/place7720",
  "u_slice2/place7721",
  "u_slice2/place7725",
  "u_slice2/place7727",
  "u_slice2/place7728",
  "u_slice2/place7729",
  "u_slice2/place7730",
  "u_slice2/place7731",
  "u_slice2/u_out/place7687",
  "u_slice2/u_out/place7688",
  "u_slice2/u_out/place7689",
  "u_slice2/u_out/place7690",
  "u_slice2/u_out/place7691",
  "u_slice2/u_out/place7692",
  "u_slice2/u_out/place7693",
  "u_slice2/u_out/place7694",
  "u_slice2/u_out/place7695",
  "u_slice2/u_out/place7696",
  "u_slice2/u_out/place7699",
  "u_slice2/u_out/place7700",
  "u_slice2/u_out/place7701",
  "u_slice2/u_out/place7724",
  "u_slice2/u_seq/place7666",
  "u_slice2/u_seq/place7667",
  "u_slice2/u_seq/place7668",
  "u_slice2/u_seq/place7669",
  "u_slice2/u_seq/place7674",
  "u_slice2/u_seq/place7675",
  "u_slice2/u_seq/place7679",
  "u_slice2/u_seq/place7680",
  "u_slice2/u_seq/place7681",
  "u_slice2/u_seq/place7683",
  "u_slice2/u_seq/place7686",
  "u_slice2/u_seq/place7704",
  "u_slice2/u_seq/place7705",
  "u_slice2/u_seq/place7706",
  "u_slice2/u_seq/place7707",
  "u_slice2/u_seq/place7708",
  "u_slice2/u_seq/place7722",
  "u_slice2/u_seq/place7723",
  "u_slice2/u_seq/place7726",
  "u_slice2/u_seq/place7732",
  "u_slice2/u_table/place7670",
  "u_slice3/place7736",
  "u_slice3/place7740",
  "u_slice3/place7741",
  "u_slice3/place7742",
  "u_slice3/place7750",
  "u_slice3/place7751",
  "u_slice3/place7752",
  "u_slice3/place7758",
  "u_slice3/place7759",
  "u_slice3/place7766",
  "u_slice3/place7770",
  "u_slice3/place7771",
  "u_slice3/place7772",
  "u_slice3/place7773",
  "u_slice3/place7777",
  "u_slice3/place7779",
  "u_slice3/place7784",
  "u_slice3/place7785",
  "u_slice3/place7786",
  "u_slice3/place7788",
  "u_slice3/place7790",
  "u_slice3/place7791",
  "u_slice3/place7792",
  "u_slice3/place7803",
  "u_slice3/place7804",
  "u_slice3/u_out/place7753",
  "u_slice3/u_out/place7754",
  "u_slice3/u_out/place7755",
  "u_slice3/u_out/place7756",
  "u_slice3/u_out/place7757",
  "u_slice3/u_out/place7760",
  "u_slice3/u_out/place7761",
  "u_slice3/u_out/place7762",
  "u_slice3/u_out/place7763",
  "u_slice3/u_out/place7764",
  "u_slice3/u_out/place7765",
  "u_slice3/u_out/place7767",
  "u_slice3/u_out/place7768",
  "u_slice3/u_out/place7769",
  "u_slice3/u_seq/place7735",
  "u_slice3/u_seq/place7737",
  "u_slice3/u_seq/place7738",
  "u_slice3/u_seq/place7744",
  "u_slice3/u_seq/place7745",
  "u_slice3/u_seq/place7746",
  "u_slice3/u_seq/place7747",
  "u_slice3/u_seq/place7748",
  "u_slice3/u_seq/place7749",
  "u_slice3/u_seq/place7774",
  "u_slice3/u_seq/place7775",
  "u_slice3/u_seq/place7776",
  "u_slice3/u_seq/place7778",
  "u_slice3/u_seq/place7780",
  "u_slice3/u_seq/place7781",
  "u_slice3/u_seq/place7782",
  "u_slice3/u_seq/place7783",
  "u_slice3/u_seq/place7787",
  "u_slice3/u_seq/place7793",
  "u_slice3/u_seq/place7794",
  "u_slice3/u_seq/place7795",
  "u_slice3/u_seq/place7796",
  "u_slice3/u_seq/place7797",
  "u_slice3/u_seq/place7798",
  "u_slice3/u_seq/place7799",
  "u_slice3/u_seq/place7800",
  "u_slice3/u_seq/place7801",
  "u_slice3/u_seq/place7802",
  "u_slice3/u_table/place7739",
  "u_slice3/u_table/place7789",
  "wire9076",
  # removed: rst_cfg_n's repair buffers
  "place7115",
  "place7116",
  "place7117",
  "place7145",
  "place7147",
  "place7149",
  "place7150",
  "place7151",
  "place7152",
  "place7153",
  "place7154",
  "place7155",
  "place7162",
  "place7163",
  "place7165",
  "place7167",
  "place7168",
  "place7169",
  "place7170",
  "place7171",
  "place7173",
  "place7174",
  "place7181",
  "place7182",
  "place7185",
  "place7186",
  "place7191",
  "place7192",
  "place7193",
  "place7216",
  "place7217",
  "place7218",
  "place7234",
  "place7235",
  "place7236",
  "place7237",
  "place7258",
  "place7267",
  "place7299",
  "place7300",
  "u_axi/place7114",
  "u_axi/place7146",
  "u_axi/place7148",
  "u_global/place7166",
  "u_global/place7172",
  "u_global/place7175",
  "u_global/place7176",
  "u_slice0/u_bank/place7118",
  "u_slice0/u_bank/place7119",
  "u_slice0/u_bank/place7120",
  "u_slice0/u_bank/place7121",
  "u_slice0/u_bank/place7122",
  "u_slice0/u_bank/place7123",
  "u_slice0/u_bank/place7124",
  "u_slice0/u_bank/place7125",
  "u_slice0/u_bank/place7126",
  "u_slice0/u_bank/place7127",
  "u_slice0/u_bank/place7128",
  "u_slice0/u_bank/place7129",
  "u_slice0/u_bank/place7130",
  "u_slice0/u_bank/place7131",
  "u_slice0/u_bank/place7132",
  "u_slice0/u_bank/place7133",
  "u_slice0/u_bank/place7134",
  "u_slice0/u_bank/place7135",
  "u_slice0/u_bank/place7136",
  "u_slice0/u_bank/place7137",
  "u_slice0/u_bank/place7138",
  "u_slice0/u_bank/place7139",
  "u_slice0/u_bank/place7140",
  "u_slice0/u_bank/place7141",
  "u_slice0/u_bank/place7142",
  "u_slice0/u_bank/place7143",
  "u_slice0/u_bank/place7144",
  "u_slice0/u_bank/place7156",
  "u_slice0/u_bank/place7157",
  "u_slice0/u_bank/place7158",
  "u_slice0/u_bank/place7159",
  "u_slice0/u_bank/place7160",
  "u_slice0/u_bank/place7161",
  "u_slice0/u_bank/place7164",
  "u_slice1/u_bank/place7177",
  "u_slice1/u_bank/place7178",
  "u_slice1/u_bank/place7179",
  "u_slice1/u_bank/place7180",
  "u_slice1/u_bank/place7183",
  "u_slice1/u_bank/place7184",
  "u_slice1/u_bank/place7187",
  "u_slice1/u_bank/place7188",
  "u_slice1/u_bank/place7189",
  "u_slice1/u_bank/place7190",
  "u_slice1/u_bank/place7194",
  "u_slice1/u_bank/place7195",
  "u_slice1/u_bank/place7196",
  "u_slice1/u_bank/place7197",
  "u_slice1/u_bank/place7198",
  "u_slice1/u_bank/place7199",
  "u_slice1/u_bank/place7200",
  "u_slice1/u_bank/place7201",
  "u_slice1/u_bank/place7202",
  "u_slice1/u_bank/place7203",
  "u_slice1/u_bank/place7204",
  "u_slice1/u_bank/place7205",
  "u_slice1/u_bank/place7206",
  "u_slice1/u_bank/place7207",
  "u_slice1/u_bank/place7208",
  "u_slice1/u_bank/place7209",
  "u_slice1/u_bank/place7210",
  "u_slice1/u_bank/place7211",
  "u_slice1/u_bank/place7212",
  "u_slice1/u_bank/place7213",
  "u_slice1/u_bank/place7214",
  "u_slice1/u_bank/place7215",
  "u_slice2/u_bank/place7219",
  "u_slice2/u_bank/place7220",
  "u_slice2/u_bank/place7221",
  "u_slice2/u_bank/place7222",
  "u_slice2/u_bank/place7223",
  "u_slice2/u_bank/place7224",
  "u_slice2/u_bank/place7225",
  "u_slice2/u_bank/place7226",
  "u_slice2/u_bank/place7227",
  "u_slice2/u_bank/place7228",
  "u_slice2/u_bank/place7229",
  "u_slice2/u_bank/place7230",
  "u_slice2/u_bank/place7231",
  "u_slice2/u_bank/place7232",
  "u_slice2/u_bank/place7233",
  "u_slice2/u_bank/place7238",
  "u_slice2/u_bank/place7239",
  "u_slice2/u_bank/place7240",
  "u_slice2/u_bank/place7241",
  "u_slice2/u_bank/place7242",
  "u_slice2/u_bank/place7243",
  "u_slice2/u_bank/place7244",
  "u_slice2/u_bank/place7245",
  "u_slice2/u_bank/place7246",
  "u_slice2/u_bank/place7247",
  "u_slice2/u_bank/place7248",
  "u_slice2/u_bank/place7249",
  "u_slice2/u_bank/place7250",
  "u_slice2/u_bank/place7251",
  "u_slice2/u_bank/place7252",
  "u_slice2/u_bank/place7253",
  "u_slice2/u_bank/place7254",
  "u_slice2/u_bank/place7255",
  "u_slice2/u_bank/place7256",
  "u_slice2/u_bank/place7257",
  "u_slice3/u_bank/place7259",
  "u_slice3/u_bank/place7260",
  "u_slice3/u_bank/place7261",
  "u_slice3/u_bank/place7262",
  "u_slice3/u_bank/place7263",
  "u_slice3/u_bank/place7264",
  "u_slice3/u_bank/place7265",
  "u_slice3/u_bank/place7266",
  "u_slice3/u_bank/place7268",
  "u_slice3/u_bank/place7269",
  "u_slice3/u_bank/place7270",
  "u_slice3/u_bank/place7271",
  "u_slice3/u_bank/place7272",
  "u_slice3/u_bank/place7273",
  "u_slice3/u_bank/place7274",
  "u_slice3/u_bank/place7275",
  "u_slice3/u_bank/place7276",
  "u_slice3/u_bank/place7277",
  "u_slice3/u_bank/place7278",
  "u_slice3/u_bank/place7279",
  "u_slice3/u_bank/place7280",
  "u_slice3/u_bank/place7281",
  "u_slice3/u_bank/place7282",
  "u_slice3/u_bank/place7283",
  "u_slice3/u_bank/place7284",
  "u_slice3/u_bank/place7285",
  "u_slice3/u_bank/place7286",
  "u_slice3/u_bank/place7287",
  "u_slice3/u_bank/place7288",
  "u_slice3/u_bank/place7289",
  "u_slice3/u_bank/place7290",
  "u_slice3/u_bank/place7291",
  "u_slice3/u_bank/place7292",
  "u_slice3/u_bank/place7293",
  "u_slice3/u_bank/place7294",
  "u_slice3/u_bank/place7295",
  "u_slice3/u_bank/place7296",
  "u_slice3/u_bank/place7297",
  "u_slice3/u_bank/place7298",
]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the hardened partition, from its own flow
[[macro]]
name = "cpm_channel"
lef = "$channel_views/cpm_channel.lef"
gds = "$channel_views/cpm_channel.gds"
lib = { slow = "$channel_views/cpm_channel_slow.lib", typical = "$channel_views/cpm_channel_typ.lib", fast = "$channel_views/cpm_channel_fast.lib" }
report = "build/signoff/cpm_channel_antenna/report.json"

# lockup latch where a scan chain of the top passes from clk to clk_cfg flops
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "scan lockup latches (sg13g2_dllrq_1) where a chain of the top passes from clk to clk_cfg flops"

# every access is a 32-bit word; the interface specification has the slave ignore address bits 1:0
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "word accesses only: address bits 1:0 are ignored"

# asynchronous inputs of the top
[[crossing]]
scheme = "synchroniser"
from = ["rail_mod_pgood"]
to = ["u_power.u_pgood_sync.stage1"]
reason = "power-good of the VDD_MOD supervisor, read through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock.u_clk_reset.stage1", "u_clock.u_clk_reset.stage2"]
modes = ["func", "standby"]
reason = "asynchronous reset, released through the clk reset synchronizer alone; the clk_cfg domain's reset is a clk register cleared by its output"

# scan flops are swapped in at floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is added by the flow, after synthesis; shift is tested by the scan shift simulation"

[[mode]]
name = "func"
sdc = ["constraints/cpm_top/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cpm_top/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpm_top/shift.sdc"]

# the chip's supply taps on TopMetal2, printed by scripts/supply_taps.tcl from the floorplan
[power]
# the peak workload: all four channels playing, from the workload run's own window
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD_MOD = [["TopMetal2", 418.8, 223.78], ["TopMetal2", 1256.2, 763.78], ["TopMetal2", 418.8, 1183.78], ["TopMetal2", 1256.2, 1663.78], ["TopMetal2", 418.8, 2083.78], ["TopMetal2", 1256.2, 2563.78]]
sources.VSS = [["TopMetal2", 837.5, 383.78], ["TopMetal2", 837.5, 1043.78], ["TopMetal2", 837.5, 1763.78], ["TopMetal2", 837.5, 2483.78], ["TopMetal2", 1961.2, 683.78], ["TopMetal2", 1961.2, 2123.78]]
sources.VDD_AON = [["TopMetal2", 1961.2, 363.78], ["TopMetal2", 1961.2, 1083.78], ["TopMetal2", 1961.2, 1743.78], ["TopMetal2", 1961.2, 2463.78]]

# the ECO's own targets, set before it ran: setup at least release 1.1.1's worst slack over the
# paths that do not end at the clock gate's enable (run 013), hold within 20 ps of run 013's
# +0.029 ns, no start cell moved, and at most 510 nets rerouted (the planned trees' nets, about
# 1,808 / 7 + 1,160 / 7 with their upper levels, and 20 for cfg_release, the enable, scan and
# diodes)
[[goal]]
figure = "setup_slack_ns"
min = 0.181

[[goal]]
figure = "hold_slack_ns"
min = 0.009

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 510
