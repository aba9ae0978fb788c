# Frozen layout of ECO 1. Written by scripts/eco_frozen.py from the
# start and final DEFs and build/eco1/flow/cone_cells.txt; do not edit.
# 1025 cells added, 382 removed, none resized or moved.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the probe stall counter goes into the routed layout of Release 1.2 as a functional ECO: the old data cones of the registers that it changes are removed, and its flops join the chains and the clock tree"
except = [
  # 32 flops of the new counter, new sinks of the clock tree
  "u_config.probe_stall_count[0]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[10]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[11]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[12]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[13]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[14]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[15]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[16]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[17]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[18]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[19]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[1]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[20]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[21]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[22]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[23]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[24]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[25]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[26]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[27]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[28]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[29]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[2]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[30]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[31]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[3]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[4]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[5]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[6]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[7]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[8]$_SDFFE_PP0P_",
  "u_config.probe_stall_count[9]$_SDFFE_PP0P_",
  # 382 gates of the old data cones of the changed registers, dead once
  # the new cones drive them
  "_055849_",
  "_055850_",
  "_055851_",
  "_055852_",
  "_055853_",
  "_055854_",
  "_055855_",
  "_055856_",
  "_055857_",
  "_055858_",
  "_055859_",
  "_055860_",
  "_056710_",
  "_056715_",
  "_059369_",
  "_059370_",
  "_059612_",
  "_059613_",
  "_059614_",
  "_059615_",
  "_059616_",
  "_059617_",
  "_059618_",
  "_059619_",
  "_059620_",
  "_059621_",
  "_059622_",
  "_059623_",
  "_059624_",
  "_059625_",
  "_059626_",
  "_059627_",
  "_059628_",
  "_059629_",
  "_059630_",
  "_059631_",
  "_059632_",
  "_059633_",
  "_059634_",
  "_059635_",
  "_059636_",
  "_059637_",
  "_059638_",
  "_059639_",
  "_059640_",
  "_059641_",
  "_059642_",
  "_059643_",
  "_059644_",
  "_059645_",
  "_059646_",
  "_059647_",
  "_059648_",
  "_059649_",
  "_059650_",
  "_059651_",
  "_059652_",
  "_059653_",
  "_059654_",
  "_059655_",
  "_059656_",
  "_059657_",
  "_059658_",
  "_059797_",
  "_059798_",
  "_059799_",
  "_059800_",
  "_059801_",
  "_059802_",
  "_059803_",
  "_059804_",
  "_059805_",
  "_059806_",
  "_059807_",
  "_059808_",
  "_059809_",
  "_059810_",
  "_059811_",
  "_059812_",
  "_059813_",
  "_063755_",
  "_063756_",
  "_063757_",
  "_063758_",
  "_063759_",
  "_063760_",
  "_063761_",
  "_063762_",
  "_063763_",
  "_063764_",
  "_063765_",
  "_063766_",
  "_063767_",
  "_063768_",
  "_063769_",
  "_063770_",
  "_063771_",
  "_063772_",
  "_063773_",
  "_063774_",
  "_063775_",
  "_063776_",
  "_063777_",
  "_063778_",
  "_063779_",
  "_063780_",
  "_063781_",
  "_063782_",
  "_063783_",
  "_063784_",
  "_063785_",
  "_063786_",
  "_063787_",
  "_063788_",
  "_063789_",
  "_063790_",
  "_063791_",
  "_064145_",
  "_064146_",
  "_064152_",
  "_064153_",
  "_064154_",
  "_064155_",
  "_064156_",
  "_064157_",
  "_064158_",
  "_064159_",
  "_064160_",
  "_064161_",
  "_064167_",
  "_064179_",
  "_064180_",
  "_064181_",
  "_064182_",
  "_064186_",
  "_064187_",
  "_064188_",
  "_064189_",
  "_064190_",
  "_064191_",
  "_064192_",
  "_064193_",
  "_064194_",
  "_064208_",
  "_064564_",
  "_064565_",
  "_066721_",
  "_066722_",
  "_066723_",
  "_066724_",
  "_066725_",
  "_066726_",
  "_066807_",
  "_066808_",
  "_067165_",
  "_067166_",
  "_068530_",
  "_068531_",
  "_068532_",
  "_068533_",
  "_068534_",
  "_068535_",
  "_068536_",
  "_068537_",
  "_068538_",
  "_068539_",
  "_068540_",
  "_068541_",
  "_068542_",
  "_068543_",
  "_068562_",
  "_068563_",
  "_068662_",
  "_068663_",
  "_068733_",
  "_068734_",
  "_068735_",
  "_068736_",
  "_068877_",
  "_068878_",
  "_068881_",
  "_068882_",
  "_068883_",
  "_068884_",
  "_068885_",
  "_068886_",
  "_068887_",
  "_068888_",
  "_068889_",
  "_068890_",
  "_068892_",
  "_068893_",
  "_068894_",
  "_068895_",
  "_069529_",
  "_069530_",
  "_069569_",
  "_069570_",
  "_069571_",
  "_069572_",
  "_069573_",
  "_069574_",
  "_069575_",
  "_069591_",
  "_069592_",
  "_069593_",
  "_069594_",
  "_070881_",
  "_070882_",
  "_070895_",
  "_070896_",
  "_070897_",
  "_070898_",
  "_070899_",
  "_070900_",
  "_070901_",
  "_070902_",
  "_070903_",
  "_070904_",
  "_070905_",
  "_070906_",
  "_070907_",
  "_070908_",
  "_070909_",
  "_070910_",
  "_070911_",
  "_070912_",
  "_070913_",
  "_070914_",
  "_070915_",
  "_070916_",
  "_070917_",
  "_070918_",
  "_070919_",
  "_070920_",
  "_071349_",
  "_071350_",
  "_072641_",
  "_072642_",
  "_072643_",
  "_072644_",
  "_072645_",
  "_072646_",
  "_072647_",
  "_072648_",
  "_072681_",
  "_072705_",
  "_074261_",
  "_074407_",
  "_074408_",
  "_074434_",
  "_074435_",
  "_074436_",
  "_074437_",
  "_074438_",
  "_074439_",
  "_074440_",
  "_074441_",
  "_074442_",
  "_074443_",
  "_074444_",
  "_074445_",
  "_074446_",
  "_074447_",
  "_074448_",
  "_074449_",
  "_074450_",
  "_074451_",
  "_074452_",
  "_074453_",
  "_074454_",
  "_074455_",
  "_074456_",
  "_074457_",
  "_074458_",
  "_074459_",
  "_074460_",
  "_074461_",
  "_074462_",
  "_074463_",
  "_074513_",
  "_074622_",
  "_075235_",
  "_075236_",
  "_075237_",
  "_075238_",
  "_075239_",
  "_075240_",
  "_075241_",
  "_075242_",
  "_075243_",
  "_075244_",
  "_076178_",
  "_076179_",
  "_076253_",
  "rebuffer101",
  "rebuffer1968",
  "rebuffer1970",
  "rebuffer1971",
  "rebuffer1972",
  "rebuffer1973",
  "rebuffer1974",
  "rebuffer1975",
  "rebuffer1976",
  "rebuffer1977",
  "rebuffer1978",
  "rebuffer1979",
  "rebuffer1980",
  "rebuffer1981",
  "rebuffer1991",
  "rebuffer1992",
  "rebuffer1993",
  "rebuffer1994",
  "rebuffer2181",
  "rebuffer2182",
  "rebuffer2205",
  "rebuffer2206",
  "rebuffer2207",
  "rebuffer2208",
  "rebuffer2209",
  "rebuffer2210",
  "rebuffer2211",
  "rebuffer2212",
  "rebuffer2213",
  "rebuffer2214",
  "rebuffer2215",
  "rebuffer2216",
  "rebuffer2217",
  "rebuffer2218",
  "rebuffer2219",
  "rebuffer2220",
  "rebuffer2221",
  "rebuffer2222",
  "rebuffer2223",
  "rebuffer2224",
  "rebuffer2225",
  "rebuffer2356",
  "rebuffer2539",
  "rebuffer2540",
  "rebuffer2541",
  "rebuffer2542",
  "rebuffer2543",
  "rebuffer2544",
  "rebuffer2556",
  "rebuffer2605",
  "rebuffer2606",
  "rebuffer27",
  "rebuffer28",
  "rebuffer29",
  "rebuffer30",
  "rebuffer5068",
  "rebuffer5123",
  "rebuffer5124",
  "rebuffer5126",
  "rebuffer5127",
  "rebuffer5128",
  "rebuffer5129",
  "rebuffer5246",
  "rebuffer5247",
  "rebuffer5282",
  "rebuffer5396",
  "rebuffer67",
  "rebuffer70",
  "rebuffer71",
  "rebuffer72",
  "rebuffer73",
  "rebuffer76",
  "rebuffer77",
  "rebuffer78",
  "rebuffer80",
  "rebuffer82",
  "rebuffer83",
  "rebuffer85",
  "rebuffer86",
  "rebuffer88",
  "rebuffer89",
  "rebuffer90",
  "rebuffer91",
  "rebuffer93",
  "rebuffer94",
  "rebuffer98",
  "rebuffer99",
]
