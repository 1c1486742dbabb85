# atu_part model with one arc changed: the hold check of req_data[28]
# against clk for a falling input gets a leading 1 (207.8 ps becomes
# 1,207.8 ps in run T14's SS model)
/pin("req_data\[28\]")/,/setup_rising/{
  /fall_constraint/,/values/s/values("\([0-9]\)/values("1\1/
}
