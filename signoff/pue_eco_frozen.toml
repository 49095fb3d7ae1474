# Written by eco/frozen_except.py from the ECO's change list (build/pue_eco/eco_changes.rpt); run
# 'make eco-frozen' to write it again. Sign-off compares the ECO's final layout with release 1.0's.

[frozen]
start = "build/pue/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.1 is an ECO on release 1.0's final layout. The start cells that differ are listed under except, by kind, in the comments there."
except = [
  # 91 gates of the changed registers' old cones that the patch leaves without loads
  "_47137_",
  "_47139_",
  "_47262_",
  "_47263_",
  "_47619_",
  "_47766_",
  "_47790_",
  "_47802_",
  "_47885_",
  "_47887_",
  "_47888_",
  "_47889_",
  "_47890_",
  "_47891_",
  "_47892_",
  "_47893_",
  "_47894_",
  "_47895_",
  "_47896_",
  "_47897_",
  "_47898_",
  "_47899_",
  "_47900_",
  "_47901_",
  "_47902_",
  "_47903_",
  "_47904_",
  "_47905_",
  "_47906_",
  "_47907_",
  "_47908_",
  "_47909_",
  "_47910_",
  "_47911_",
  "_47912_",
  "_47913_",
  "_47914_",
  "_47915_",
  "_47916_",
  "_47917_",
  "_47918_",
  "_79080_",
  "_79081_",
  "_79082_",
  "_79084_",
  "_79086_",
  "_79088_",
  "_79534_",
  "_79535_",
  "_79537_",
  "_79539_",
  "_79540_",
  "_79541_",
  "_79685_",
  "_79686_",
  "_79687_",
  "hold13720",
  "hold13722",
  "hold13723",
  "hold13724",
  "hold13725",
  "hold13726",
  "hold13727",
  "hold13730",
  "hold13731",
  "hold13732",
  "hold13733",
  "hold13734",
  "hold13735",
  "hold13737",
  "hold13738",
  "hold13739",
  "hold13740",
  "hold13741",
  "hold13742",
  "hold13744",
  "hold13745",
  "hold13746",
  "hold13747",
  "hold13748",
  "hold13749",
  "hold13750",
  "hold13751",
  "hold13752",
  "hold13753",
  "hold13756",
  "hold13757",
  "rebuffer2162",
  "rebuffer2164",
  "rebuffer2165",
  "rebuffer6398",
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
