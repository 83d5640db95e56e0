# The final revision is placed and routed again in the base's outline, with
# every pin where the base has it.
[frozen]
start = "build/luquillo_fbc/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must match the base's outline and pin placement exactly, so that the chip takes either"
