# Written by eco/frozen_except.py from the ECO's change list (build/pue_eco/eco_changes.rpt); run
# 'make eco-frozen' to write it again. Sign-off compares the ECO's final layout with release 1.0's.

[frozen]
start = "build/pue/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.1 is an ECO on release 1.0's final layout. The start cells that differ are listed under except, by kind, in the comments there."
except = [
  # 158 gates of the changed registers' old cones that the patch leaves without loads
  "_46903_",
  "_46904_",
  "_46905_",
  "_46906_",
  "_46907_",
  "_46915_",
  "_46922_",
  "_46928_",
  "_46931_",
  "_46932_",
  "_46933_",
  "_46938_",
  "_46943_",
  "_46948_",
  "_46954_",
  "_46956_",
  "_46957_",
  "_46961_",
  "_46962_",
  "_46965_",
  "_46966_",
  "_46967_",
  "_46970_",
  "_46971_",
  "_46972_",
  "_46975_",
  "_46976_",
  "_46978_",
  "_46980_",
  "_46983_",
  "_46984_",
  "_46985_",
  "_46988_",
  "_46991_",
  "_46992_",
  "_46997_",
  "_47003_",
  "_47008_",
  "_47011_",
  "_47012_",
  "_47015_",
  "_47016_",
  "_47019_",
  "_47020_",
  "_47023_",
  "_47024_",
  "_47027_",
  "_47028_",
  "_47031_",
  "_47032_",
  "_47035_",
  "_47036_",
  "_47039_",
  "_47040_",
  "_47042_",
  "_47044_",
  "_47046_",
  "_47049_",
  "_47050_",
  "_47053_",
  "_47404_",
  "_47553_",
  "_47592_",
  "_47604_",
  "_47920_",
  "_47921_",
  "_47922_",
  "_47923_",
  "_47924_",
  "_47925_",
  "_47926_",
  "_47927_",
  "_47928_",
  "_47929_",
  "_47930_",
  "_47931_",
  "_47932_",
  "_47933_",
  "_47934_",
  "_47935_",
  "_47936_",
  "_47937_",
  "_47938_",
  "_47939_",
  "_47940_",
  "_47941_",
  "_47942_",
  "_47943_",
  "_47944_",
  "_47945_",
  "_47946_",
  "_47947_",
  "_47948_",
  "_47949_",
  "_47950_",
  "_47951_",
  "_47952_",
  "_47953_",
  "_78028_",
  "_78029_",
  "_78030_",
  "_78031_",
  "_78033_",
  "_78035_",
  "_78465_",
  "_78466_",
  "_78468_",
  "_78470_",
  "_78471_",
  "_78472_",
  "_78613_",
  "_78614_",
  "_78615_",
  "hold12221",
  "hold12222",
  "hold12223",
  "hold12224",
  "hold12225",
  "hold12226",
  "hold12227",
  "hold12228",
  "hold12229",
  "hold12230",
  "hold12231",
  "hold12232",
  "hold12233",
  "hold12234",
  "hold12235",
  "hold12236",
  "hold12237",
  "hold12238",
  "hold12239",
  "hold12240",
  "hold12241",
  "hold12242",
  "hold12243",
  "hold12244",
  "hold12245",
  "hold12246",
  "hold12247",
  "hold12248",
  "hold12250",
  "hold12251",
  "hold12252",
  "hold12253",
  "hold12255",
  "hold12260",
  "hold12262",
  "rebuffer2291",
  "rebuffer2292",
  "rebuffer2293",
  "rebuffer2294",
  "rebuffer2295",
  "rebuffer2296",
  "rebuffer2297",
  "rebuffer2362",
  "rebuffer2363",
  "rebuffer2365",
  # 9 flops that the patch adds: new clock tree sinks
  "u_regs.core_flush_ack$_DFF_P_",
  "u_regs.core_reset_synchronizer.first_stage$_DFF_P_",
  "u_regs.core_reset_synchronizer.q$_DFF_P_",
  "u_regs.draining$_DFF_P_",
  "u_regs.flush$_DFFE_PP_",
  "u_regs.flush_ack_synchronizer.first_stage$_DFF_P_",
  "u_regs.flush_ack_synchronizer.q$_DFF_P_",
  "u_regs.flush_synchronizer.first_stage$_DFF_P_",
  "u_regs.flush_synchronizer.q$_DFF_P_",
]
