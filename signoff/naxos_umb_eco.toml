# ------------------------------------------------------------------
# naxos_umb_eco.toml    Sign-off configuration of release 1.1
# ------------------------------------------------------------------

include  = ["signoff/naxos_umb.limits.toml", "signoff/naxos_umb.common.toml"]
name     = "naxos_umb-1.1"
design   = "build/eco/design.json"
# As release 1.0: the tools get twice the time at this size
patience = 6

[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ------------------------------------------------------------------
# ECO on release 1.0's layout
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Cells that the netlist change removed, as the functional stage's
# report lists them (eco/frozen_except.py)
except = [
  "spare_*_sdfrbpq_1_*",
  "_74398_", "_74355_", "_74307_", "_74262_",
  "_74216_", "_74174_", "_74129_", "_74083_",
  "_71929_", "_71909_", "_73374_", "_72946_",
  "_71968_", "_71961_", "_73459_", "_74390_",
  "_74347_", "_74299_", "_74254_", "_74208_",
  "_74166_", "_74121_", "_74075_", "_71928_",
  "_71927_", "_71892_", "_71908_", "_73372_",
  "_73373_", "_72945_", "_72944_", "_71967_",
  "_71954_", "_73457_", "_74389_", "_74346_",
  "_74298_", "_74253_", "_74207_", "_74165_",
  "_74120_", "_74074_", "_71911_", "_71918_",
  "_71926_", "_71890_", "_71905_", "_73364_",
  "_73368_", "_73370_", "_73371_", "_72943_",
  "_71963_", "_71965_", "_71966_", "_71952_",
  "_73456_", "_74388_", "_74325_", "_74345_",
  "_74297_", "_74252_", "_74196_", "_74206_",
  "_74149_", "_74164_", "_74098_", "_74119_",
  "_74059_", "_74073_", "_71917_", "_71914_",
  "_71923_", "_71925_", "_71889_", "_71880_",
  "_71900_", "_71904_", "_73366_", "_73367_",
  "_73365_", "_73369_", "_71871_", "_71962_",
  "_74377_", "_74387_", "_74316_", "_74324_",
  "_74334_", "_74344_", "_74286_", "_74296_",
  "_74241_", "_74251_", "_74185_", "_74195_",
  "_74199_", "_74202_", "_74205_", "_74139_",
  "_74148_", "_74152_", "_74163_", "_74087_",
  "_74097_", "_74108_", "_74118_", "_74045_",
  "_74058_", "_74062_", "_74072_", "_71913_",
  "_71919_", "_71922_", "_71924_", "_71888_",
  "_71886_", "_71874_", "_71879_", "_71903_",
  "_71884_", "_74375_", "_74376_", "_74374_",
  "_74381_", "_74311_", "_74315_", "_74319_",
  "_74323_", "_74330_", "_74333_", "_74343_",
  "_74284_", "_74285_", "_74283_", "_74290_",
  "_74238_", "_74240_", "_74237_", "_74245_",
  "_74184_", "_74197_", "_74198_", "_74200_",
  "_74201_", "_74133_", "_74147_", "_74151_",
  "_74150_", "_74156_", "_74085_", "_74086_",
  "_74084_", "_74096_", "_74103_", "_74107_",
  "_74113_", "_74117_", "_74044_", "_74040_",
  "_74057_", "_74061_", "_74060_", "_74066_",
  "_74071_", "_71912_", "_71907_", "_71920_",
  "_71921_", "_71885_", "_71891_", "_71882_",
  "_74309_", "_74313_", "_74317_", "_74318_",
  "_74321_", "_74327_", "_74329_", "_74332_",
  "_74181_", "_74145_", "_74146_", "_74154_",
  "_74155_", "_74100_", "_74102_", "_74106_",
  "_74110_", "_74112_", "_74114_", "_74116_",
  "_74053_", "_74056_", "_74064_", "_74065_",
  "_74068_", "_74070_", "_71902_", "_71899_",
  "_71881_", "_74308_", "_74312_", "_74320_",
  "_74331_", "_74180_", "_74101_", "_74104_",
  "_74109_", "_74067_", "_74069_", "_71901_",
  "_71898_", "_71897_", "_71896_", "_71894_",
  "_71893_",
]
reason = """the netlist change removes the cells that drove only the inputs whose function \
changed, with their antenna diodes, and the spare clusters add flops whose clock is tied low, \
which join no clock tree"""
