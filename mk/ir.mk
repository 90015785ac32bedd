# IR drop maps and figures from the voltages of a sign-off run

IR_LANE_SIGNOFF ?= build/signoff/dptrg_lane
IR_TOP_SIGNOFF ?= build/signoff/dptrg_top

ir-maps-lane ir-maps-top: OUT ?= build/ir

# Sign-off's own copy of each routed database is read, because it is the one that its voltages were solved on.
ir-maps-lane:
	@python3 flow/drop_map.py --level lane --ir $(IR_LANE_SIGNOFF)/ir --odb $(IR_LANE_SIGNOFF)/layout/final.odb \
	  --out $(OUT)

ir-maps-top:
	@python3 flow/drop_map.py --level top --ir $(IR_TOP_SIGNOFF)/ir --odb $(IR_TOP_SIGNOFF)/layout/final.odb \
	  --partition-ir $(IR_LANE_SIGNOFF)/ir --partition-odb $(IR_LANE_SIGNOFF)/layout/final.odb --out $(OUT)

.PHONY: ir-maps-lane ir-maps-top
