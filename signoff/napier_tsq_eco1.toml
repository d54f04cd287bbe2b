include = "signoff/napier_tsq.limits.toml"
design = "eco/design.json"

# the workload window that power reads; the idle ratio runs it again on the idle window
[vars]
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "build/eco/synth/napier_tsq.v"
def = "build/eco/final/napier_tsq.def"
gds = "build/eco/final/napier_tsq.gds"

[[mode]]
name = "func"
sdc = ["constraints/napier_tsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/napier_tsq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the floorplan and placement scripts, and the inferred clock gates take test_mode on their test pins there; both are compared in the functional mode"

# release 1.1 is a functional ECO on the routed release 1.0 database
[frozen]
start = "build/napier_tsq/final/napier_tsq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the links' training frame as an ECO; ports, pins, outline, every start cell's place and the clock tree stay as released"
except = [
  # added registers on the clock tree: step count and expected step on clk_fast
  # leaves, fixed_frame bits on the LINK_CTRL branch of the clk_half control tree
  "u_clocks/step_count_q*",
  "u_clocks/expected_step_q*",
  "u_config/link_fixed_frame*",
  # lockup latches where a new clk_fast register joins a chain of another tree
  "scan_lockup_eco_*",
  # removed gates: the old fan-in cones that the patch left without a load
  "_089227_",
  "_091879_",
  "_093030_",
  "_093040_",
  "_093075_",
  "_093076_",
  "_093077_",
  "_102800_",
  "_102812_",
  "_102813_",
  "_102814_",
  "_102815_",
  "_103179_",
  "_106968_",
  "_107213_",
  "_107214_",
  "_107215_",
  "_107216_",
  "_107217_",
  "_107222_",
  "_107226_",
  "_107227_",
  "_107228_",
  "_107229_",
  "_107232_",
  "_107611_",
  "_107612_",
  "_107613_",
  "_107614_",
  "_107616_",
  "_107619_",
  "_107620_",
  "_107622_",
  "_107623_",
  "_107624_",
  "_107625_",
  "_107632_",
  "_107633_",
  "_107634_",
  "_107635_",
  "_108182_",
  "_108183_",
  "_118889_",
  "_119064_",
  "_119065_",
  "_119073_",
  "_119074_",
  "_119076_",
  "_119078_",
  "_119095_",
  "_119126_",
  "_119223_",
  "_119279_",
  "_119280_",
  "_119281_",
  "_119282_",
  "_119283_",
  "_119284_",
  "_119285_",
  "_119286_",
  "_119287_",
  "_119288_",
  "_119289_",
  "_119290_",
  "_119291_",
  "_119292_",
  "_119311_",
  "_119312_",
  "_119313_",
  "_119314_",
  "_119315_",
  "_119316_",
  "_119317_",
  "_119318_",
  "_119319_",
  "_119320_",
  "_119321_",
  "_119322_",
  "_120973_",
  "_120977_",
  "_121302_",
  "_121756_",
  "_121757_",
  "_121759_",
  "_121760_",
  "_121761_",
  "_121762_",
  "_121763_",
  "_121764_",
  "_121805_",
  "_121806_",
  "_121807_",
  "_121808_",
  "_121809_",
  "_121810_",
  "_121811_",
  "_121812_",
  "_121824_",
  "_121825_",
  "_121827_",
  "_121828_",
  "_121829_",
  "_121830_",
  "_121831_",
  "_121832_",
  "_121873_",
  "_121874_",
  "_121875_",
  "_121876_",
  "_121877_",
  "_121878_",
  "_121879_",
  "_121880_",
  "_121889_",
  "_121890_",
  "_121892_",
  "_121893_",
  "_121894_",
  "_121895_",
  "_121896_",
  "_121897_",
  "_121938_",
  "_121939_",
  "_121940_",
  "_121941_",
  "_121942_",
  "_121943_",
  "_121944_",
  "_121945_",
  "_122167_",
  "_122339_",
  "_122340_",
  "_122341_",
  "_125575_",
  "_125576_",
  "_125579_",
  "_125580_",
  "_125604_",
  "_125605_",
  "_125606_",
  "_125607_",
  "_125608_",
  "_125609_",
  "_125610_",
  "_125611_",
  "_125612_",
  "_125613_",
  "_125614_",
  "_125615_",
  "_125616_",
  "_125617_",
  "_125618_",
  "_125619_",
  "_125648_",
  "_125649_",
  "_125650_",
  "_125651_",
  "_125773_",
  "_125774_",
  "_125775_",
  "_125776_",
  "_125777_",
  "_125778_",
  "_125779_",
  "_125791_",
  "_125802_",
  "_125803_",
  "_125804_",
  "_125805_",
  "_125806_",
  "_125807_",
  "_125808_",
  "_125809_",
  "_125831_",
  "_125832_",
  "_125890_",
  "_125891_",
  "_125892_",
  "_125895_",
  "_125896_",
  "_126039_",
  "_126040_",
  "_126041_",
  "_126042_",
  "_126043_",
  "_126044_",
  "_126045_",
  "_126063_",
  "_126064_",
  "_126158_",
  "_126159_",
  "_126160_",
  "_126161_",
  "_126615_",
  "_126616_",
  "_126617_",
  "_126618_",
  "_126619_",
  "_126620_",
  "_126621_",
  "_126622_",
  "_126623_",
  "_126694_",
  "_126695_",
  "_126696_",
  "_126697_",
  "_126698_",
  "_126699_",
  "_126708_",
  "_126712_",
  "_126713_",
  "_126714_",
  "_126715_",
  "_126716_",
  "_126840_",
  "_126841_",
  "_126846_",
  "_126847_",
  "_126848_",
  "_126849_",
  "_126856_",
  "_127121_",
  "_127122_",
  "_127123_",
  "_127124_",
  "_127125_",
  "_127126_",
  "_127159_",
  "_127160_",
  "_127614_",
  "_127615_",
  "_127616_",
  "_127617_",
  "_127618_",
  "_127619_",
  "_127620_",
  "_127621_",
  "_127622_",
  "_127623_",
  "_127624_",
  "_127625_",
  "_127626_",
  "_127707_",
  "_127721_",
  "_127722_",
  "_127723_",
  "_127724_",
  "_127725_",
  "_127726_",
  "_127727_",
  "_127728_",
  "_127729_",
  "_127730_",
  "_127731_",
  "_127811_",
  "_127904_",
  "_127905_",
  "_127906_",
  "_127907_",
  "_127908_",
  "_127911_",
  "_127924_",
  "_127963_",
  "_127965_",
  "_127966_",
  "_127967_",
  "_127968_",
  "_127975_",
  "_127976_",
  "_127982_",
  "_127983_",
  "_128221_",
  "_128305_",
  "_128759_",
  "_128760_",
  "_128990_",
  "_128994_",
  "_129539_",
  "_129540_",
  "_129549_",
  "_129954_",
  "_129955_",
  "_129956_",
  "_129957_",
  "_129958_",
  "_129959_",
  "_129960_",
  "_129961_",
  "_129962_",
  "_129963_",
  "_129964_",
  "_129965_",
  "_129967_",
  "_129968_",
  "_130075_",
  "_130079_",
  "_130142_",
  "_130143_",
  "_130144_",
  "_130145_",
  "_130146_",
  "_130147_",
  "_130148_",
  "_130149_",
  "_130150_",
  "_130151_",
  "_130152_",
  "_130153_",
  "_130154_",
  "_130155_",
  "_130156_",
  "_130157_",
  "_130158_",
  "_130159_",
  "_130160_",
  "_130161_",
  "_130203_",
  "_130204_",
  "_130205_",
  "_130206_",
  "_130207_",
  "_130208_",
  "_130209_",
  "_130210_",
  "_130211_",
  "_130243_",
  "_130244_",
  "_130246_",
  "_130247_",
  "_130248_",
  "_130249_",
  "_130250_",
  "_130251_",
  "_130252_",
  "_130253_",
  "_130254_",
  "_130255_",
  "_130256_",
  "_130257_",
  "_130258_",
  "_130259_",
  "_130260_",
  "_130261_",
  "_130262_",
  "_130263_",
  "_130504_",
  "_130505_",
  "_130526_",
  "_130527_",
  "_130528_",
  "_130569_",
  "_130570_",
  "_130571_",
  "_130572_",
  "_130573_",
  "_130576_",
  "_130577_",
  "_130580_",
  "_130581_",
  "_130582_",
  "_130928_",
  "_130929_",
  "_130930_",
  "_130931_",
  "_130932_",
  "_130933_",
  "_130934_",
  "_130935_",
  "_130936_",
  "_130937_",
  "_130938_",
  "_130939_",
  "_130940_",
  "_130941_",
  "_130942_",
  "_130943_",
  "_130944_",
  "_130945_",
  "_130946_",
  "_130947_",
  "_130948_",
  "_130949_",
  "_130950_",
  "_130951_",
  "_130952_",
  "_130953_",
  "_130954_",
  "_130955_",
  "_130956_",
  "_130957_",
  "_130958_",
  "_130959_",
  "_130961_",
  "_130966_",
  "_130967_",
  "_130968_",
  "_130969_",
  "_130970_",
  "_130971_",
  "_130972_",
  "_130973_",
  "_130974_",
  "_130975_",
  "_130976_",
  "_130980_",
  "_131033_",
  "_131034_",
  "_131035_",
  "_131036_",
  "_131038_",
  "_131039_",
  "_131040_",
  "_131048_",
  "_131049_",
  "_131381_",
  "_131383_",
  "_131384_",
  "_131385_",
  "_131386_",
  "_131387_",
  "_131388_",
  "_131947_",
  "_132118_",
  "_132119_",
  "_132120_",
  "_132121_",
  "_132122_",
  "_132123_",
  "_132124_",
  "_132125_",
  "_132126_",
  "_132127_",
  "_132128_",
  "_132129_",
  "_132130_",
  "_132131_",
  "_132132_",
  "_132135_",
  "_132136_",
  "_132137_",
  "_132138_",
  "_132139_",
  "_132140_",
  "_132237_",
  "_132284_",
  "_132285_",
  "_132286_",
  "_132287_",
  "_132288_",
  "_132289_",
  "_132290_",
  "_132291_",
  "_132292_",
  "_132293_",
  "_132294_",
  "_132295_",
  "_132296_",
  "_132297_",
  "_132298_",
  "_132299_",
  "_132300_",
  "_132301_",
  "_132306_",
  "_132307_",
  "_132308_",
  "_132309_",
  "_132310_",
  "_132311_",
  "_132312_",
  "_132492_",
  "_132493_",
  "_132494_",
  "_132670_",
  "_132671_",
  "_132672_",
  "_132673_",
  "_132683_",
  "_132732_",
  "_132733_",
  "_132981_",
  "_132982_",
  "_134222_",
  "_134392_",
  "_134393_",
  "_135038_",
  "_135039_",
  "_135108_",
  "_135157_",
  "_135158_",
  "_135159_",
  "_135160_",
  "_135161_",
  "_135168_",
  "_135180_",
  "_135323_",
  "_135344_",
  "_135345_",
  "_135346_",
  "_135347_",
  "_135348_",
  "_135349_",
  "_135350_",
  "_135351_",
  "_135352_",
  "_135353_",
  "_135356_",
  "_135361_",
  "_135367_",
  "_135471_",
  "_135472_",
  "_135473_",
  "_135474_",
  "_135475_",
  "_135533_",
  "_135535_",
  "_136204_",
  "_136312_",
  "_136476_",
  "_136477_",
  "_136478_",
  "_136479_",
  "_136480_",
  "_136481_",
  "_136483_",
  "_136484_",
  "_136485_",
  "_136596_",
  "_136597_",
  "_136598_",
  "_136599_",
  "_136600_",
  "_136601_",
  "_136602_",
  "_136603_",
  "_136604_",
  "_136605_",
  "_136606_",
  "_136607_",
  "_136609_",
  "_136610_",
  "_136667_",
  "_136668_",
  "_136692_",
  "_136693_",
  "_136746_",
  "_137243_",
  "_137261_",
  "_137262_",
  "_137290_",
  "_137295_",
  "_137296_",
  "_137297_",
  "_137298_",
  "_137300_",
  "_137301_",
  "_137458_",
  "_137459_",
  "_137460_",
  "_137463_",
  "_137464_",
  "_137471_",
  "_137472_",
  "_137473_",
  "_137491_",
  "_137572_",
  "_137607_",
  "_137697_",
  "_137698_",
  "_137726_",
  "_137727_",
  "_138302_",
  "_139153_",
  "_139154_",
  "_139155_",
  "_139268_",
  "_139283_",
  "_139284_",
  "_139301_",
  "_139302_",
  "_139303_",
  "_139321_",
  "_139322_",
  "_139323_",
  "_139326_",
  "_139355_",
  "_139363_",
  "_139448_",
  "_140230_",
  "_140255_",
  "_140265_",
  "_140308_",
  "_140314_",
  "_140322_",
  "_140368_",
  "_140983_",
  "_141005_",
  "_141006_",
  "_141007_",
  "_141008_",
  "_141009_",
  "_141298_",
  "_141299_",
  "_141300_",
  "load_slew10190",
  "load_slew10222",
  "load_slew10228",
  "load_slew10229",
  "load_slew10230",
  "load_slew10235",
  "load_slew10237",
  "load_slew10238",
  "rebuffer10968",
  "rebuffer11219",
  "rebuffer11421",
  "rebuffer11461",
  "rebuffer11462",
  "rebuffer11463",
  "rebuffer11464",
  "rebuffer11546",
  "rebuffer13862",
  "rebuffer13960",
  "rebuffer13961",
  "rebuffer13987",
  "rebuffer14010",
  "rebuffer14031",
  "rebuffer14032",
  "rebuffer3856",
  "rebuffer4112",
  "rebuffer5473",
  "rebuffer5474",
  "rebuffer5475",
  "rebuffer5477",
  "rebuffer5478",
  "rebuffer5576",
  "rebuffer5577",
  "rebuffer5578",
  "rebuffer5582",
  "rebuffer5583",
  "rebuffer5584",
  "rebuffer5589",
  "rebuffer5590",
  "rebuffer5591",
  "rebuffer5592",
  "rebuffer5595",
  "rebuffer5598",
  "rebuffer5600",
  "rebuffer5601",
  "rebuffer5603",
  "rebuffer5604",
  "rebuffer5606",
  "rebuffer5607",
  "rebuffer5753",
  "rebuffer5757",
  "rebuffer5758",
  "rebuffer5759",
  "rebuffer5762",
  "rebuffer5763",
  "rebuffer5764",
  "rebuffer5808",
  "rebuffer5812",
  "rebuffer5813",
  "rebuffer5814",
  "rebuffer5816",
  "rebuffer5817",
  "rebuffer5818",
  "rebuffer5819",
  "rebuffer5821",
  "rebuffer5822",
  "rebuffer5824",
  "rebuffer5825",
  "rebuffer5826",
  "rebuffer5827",
  "rebuffer5828",
  "rebuffer5829",
  "rebuffer5830",
  "rebuffer5831",
  "rebuffer5835",
  "rebuffer5836",
  "rebuffer5838",
  "rebuffer6385",
  "rebuffer8054",
  "rebuffer9327",
  "rebuffer9352",
  "rebuffer9400",
  "rebuffer9401",
  "rebuffer9402",
  "rebuffer9406",
  "rebuffer9515",
  "rebuffer9516",
  "rebuffer9956",
  "rebuffer9957",
  "remap12021",
  "remap12153",
  "remap12158",
  "remap12163",
  "remap12814",
  "remap12815",
  "remap12820",
  "remap12821",
  "remap12853",
  "remap12920",
  "remap12953",
  # end of removed gates
]

# the ECO's own targets, from the plan's count of the patch (Napier-TSQ design,
# section Release 1.1 change)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "nets_rerouted"
max = 4000

[[crossing]]
scheme = "synchroniser"
from = ["rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous domain resets from the chip's reset controller"

[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "$power_from"
to_ns = "$power_to"
# feed points: the chip's bumps land on the M9 straps, one every 43.2 um along each strap
sources.VDD = [["M9", 224.920, 25.911], ["M9", 224.920, 69.111], ["M9", 224.920, 112.311], ["M9", 224.920, 155.511], ["M9", 224.920, 198.711], ["M9", 203.320, 25.911], ["M9", 203.320, 69.111], ["M9", 203.320, 112.311], ["M9", 203.320, 155.511], ["M9", 203.320, 198.711], ["M9", 181.720, 25.911], ["M9", 181.720, 69.111], ["M9", 181.720, 112.311], ["M9", 181.720, 155.511], ["M9", 181.720, 198.711], ["M9", 160.120, 25.911], ["M9", 160.120, 69.111], ["M9", 160.120, 112.311], ["M9", 160.120, 155.511], ["M9", 160.120, 198.711], ["M9", 138.520, 25.911], ["M9", 138.520, 69.111], ["M9", 138.520, 112.311], ["M9", 138.520, 155.511], ["M9", 138.520, 198.711], ["M9", 116.920, 25.911], ["M9", 116.920, 69.111], ["M9", 116.920, 112.311], ["M9", 116.920, 155.511], ["M9", 116.920, 198.711], ["M9", 95.320, 25.911], ["M9", 95.320, 69.111], ["M9", 95.320, 112.311], ["M9", 95.320, 155.511], ["M9", 95.320, 198.711], ["M9", 73.720, 25.911], ["M9", 73.720, 69.111], ["M9", 73.720, 112.311], ["M9", 73.720, 155.511], ["M9", 73.720, 198.711], ["M9", 52.120, 25.911], ["M9", 52.120, 69.111], ["M9", 52.120, 112.311], ["M9", 52.120, 155.511], ["M9", 52.120, 198.711], ["M9", 30.520, 25.911], ["M9", 30.520, 69.111], ["M9", 30.520, 112.311], ["M9", 30.520, 155.511], ["M9", 30.520, 198.711], ["M9", 8.920, 25.911], ["M9", 8.920, 69.111], ["M9", 8.920, 112.311], ["M9", 8.920, 155.511], ["M9", 8.920, 198.711]]
sources.VSS = [["M9", 222.320, 25.911], ["M9", 222.320, 69.111], ["M9", 222.320, 112.311], ["M9", 222.320, 155.511], ["M9", 222.320, 198.711], ["M9", 200.720, 25.911], ["M9", 200.720, 69.111], ["M9", 200.720, 112.311], ["M9", 200.720, 155.511], ["M9", 200.720, 198.711], ["M9", 179.120, 25.911], ["M9", 179.120, 69.111], ["M9", 179.120, 112.311], ["M9", 179.120, 155.511], ["M9", 179.120, 198.711], ["M9", 157.520, 25.911], ["M9", 157.520, 69.111], ["M9", 157.520, 112.311], ["M9", 157.520, 155.511], ["M9", 157.520, 198.711], ["M9", 135.920, 25.911], ["M9", 135.920, 69.111], ["M9", 135.920, 112.311], ["M9", 135.920, 155.511], ["M9", 135.920, 198.711], ["M9", 114.320, 25.911], ["M9", 114.320, 69.111], ["M9", 114.320, 112.311], ["M9", 114.320, 155.511], ["M9", 114.320, 198.711], ["M9", 92.720, 25.911], ["M9", 92.720, 69.111], ["M9", 92.720, 112.311], ["M9", 92.720, 155.511], ["M9", 92.720, 198.711], ["M9", 71.120, 25.911], ["M9", 71.120, 69.111], ["M9", 71.120, 112.311], ["M9", 71.120, 155.511], ["M9", 71.120, 198.711], ["M9", 49.520, 25.911], ["M9", 49.520, 69.111], ["M9", 49.520, 112.311], ["M9", 49.520, 155.511], ["M9", 49.520, 198.711], ["M9", 27.920, 25.911], ["M9", 27.920, 69.111], ["M9", 27.920, 112.311], ["M9", 27.920, 155.511], ["M9", 27.920, 198.711], ["M9", 6.320, 25.911], ["M9", 6.320, 69.111], ["M9", 6.320, 112.311], ["M9", 6.320, 155.511], ["M9", 6.320, 198.711]]

# the scan ports carry no function in func, but stay timed there at 40% of clk_fast
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# scan lockup latches between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
