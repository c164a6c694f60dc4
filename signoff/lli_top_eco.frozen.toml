# Written by scripts/frozen_except.py from the ECO stage's report
# (build/lli_top_eco/reports/eco_patch.rpt); make frozen-table rewrites it.
# The ECO keeps release 1.1's routed top as it was, but for the cells listed under except.
[frozen]
start = "build/lli_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is an ECO on the routed top of release 1.1: cells it removed, new clock sinks and the page-buffer SRAM clock cells it rewired, each group named below"
except = [
  # Removed: they drove only the read-data cones of u_registers.access_read_data that the new cones replaced
  "_08173_",
  "_08174_",
  "_08180_",
  "_08190_",
  "_08193_",
  "_08194_",
  "_08195_",
  "_08196_",
  "_08198_",
  "_08199_",
  "_08200_",
  "_08201_",
  "_08202_",
  "_08204_",
  "_08205_",
  "_08206_",
  "_08207_",
  "_08208_",
  "_08209_",
  "_08211_",
  "_08212_",
  "_08216_",
  "_08217_",
  "_08218_",
  "_08220_",
  "_08221_",
  "_08222_",
  "_08223_",
  "_08224_",
  "_08225_",
  "_08227_",
  "_08228_",
  "_08229_",
  "_08230_",
  "_08232_",
  "_08233_",
  "_08234_",
  "_08235_",
  "_08236_",
  "_08238_",
  "_08239_",
  "_08240_",
  "_08241_",
  "_08242_",
  "_08243_",
  "_08245_",
  "_08246_",
  "_08247_",
  "_08248_",
  "_08250_",
  "_08251_",
  "_08252_",
  "_08253_",
  "_08254_",
  "_08256_",
  "_08257_",
  "_08258_",
  "_08259_",
  "_08260_",
  "_08261_",
  "_08263_",
  "_08264_",
  "_08265_",
  "_08266_",
  "_08267_",
  "_08268_",
  "_08270_",
  "_08271_",
  "_08272_",
  "_08273_",
  "_08274_",
  "_08275_",
  "_08276_",
  "_08277_",
  "_08278_",
  "_08279_",
  "_08280_",
  "_08281_",
  "_08282_",
  "_08283_",
  "_08284_",
  "_08285_",
  "_08286_",
  "_08287_",
  "_08288_",
  "_08289_",
  "_08290_",
  "_08291_",
  "_08292_",
  "_08293_",
  "_08294_",
  "_08295_",
  "_08296_",
  "_08297_",
  "_08298_",
  "_08299_",
  "_08300_",
  "_08301_",
  "_08302_",
  "_08303_",
  "_08304_",
  "_08305_",
  "_08306_",
  "_08307_",
  "_08308_",
  "_08309_",
  "_08310_",
  "_08311_",
  "_08312_",
  "_08313_",
  "_08314_",
  "_08315_",
  "_08316_",
  "_08317_",
  "_08318_",
  "_08319_",
  "_08320_",
  "_08321_",
  "_08322_",
  "_08323_",
  "_08324_",
  "_08325_",
  "_08326_",
  "_08327_",
  "_08328_",
  "_08329_",
  "_08330_",
  "_08331_",
  "_08332_",
  "_08333_",
  "_08334_",
  "_08335_",
  "_08336_",
  "_08337_",
  "_08338_",
  "_08339_",
  "_08340_",
  "_08341_",
  "_08342_",
  "_08343_",
  "_08344_",
  "_08345_",
  "_08346_",
  "_08347_",
  "_08348_",
  "_08349_",
  "_08350_",
  "_08351_",
  "_08352_",
  "_08353_",
  "_08354_",
  "_08355_",
  "_08356_",
  "_08357_",
  "_08358_",
  "_08359_",
  "_08360_",
  "_08361_",
  "_08362_",
  "_08363_",
  "_08364_",
  "_08365_",
  "_08366_",
  "_08367_",
  "_08368_",
  "_08369_",
  "_08370_",
  "load_slew10287",
  "load_slew10288",
  "load_slew10289",
  "load_slew10290",
  "load_slew10291",
  "load_slew11432",
  "load_slew12203",
  "load_slew12587",
  "load_slew9721",
  "load_slew9722",
  "load_slew9723",
  "load_slew9793",
  "load_slew9911",
  "load_slew9912",
  "load_slew9915",
  "load_slew9917",
  "load_slew9919",
  "load_slew9920",
  "load_slew9921",
  "load_slew9922",
  "load_slew9923",
  "load_slew9925",
  "rebuffer2664",
  "rebuffer2667",
  "rebuffer2668",
  "rebuffer2669",
  "rebuffer2671",
  "rebuffer2927",
  "rebuffer2931",
  "rebuffer2932",
  "rebuffer2933",
  "rebuffer2934",
  "rebuffer35",
  "rebuffer4887",
  "rebuffer4888",
  # New clock sinks: the DRAIN_STALLS counter and the drain's stall register, each on an existing core_clk leaf
  "u_drain.stall$_SDFF_PP0_",
  "u_registers.drain_stalls*$_SDFF_PP0_",
  # Page-buffer SRAM clock: the new row buffer, the eight SRAM clock buffers it drives, the delay buffer taken out ahead of the shards' splitter and the splitter
  "clkbuf_sram_0",
  "clkbuf_sram_1",
  "clkbuf_sram_2",
  "clkbuf_sram_3",
  "clkbuf_sram_4",
  "clkbuf_sram_5",
  "clkbuf_sram_6",
  "clkbuf_sram_7",
  "clkbuf_sram_row",
  "clock_delay_0",
  "clock_split",
]
