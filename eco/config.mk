# Release 2.1 settings: the patch set and the base of the metal-only ECO.

# PATCH SET
# Applied in this order with patch -p1 to a copy of the release 2.0 sources.
METAL_PATCHES := $(addprefix eco/,$(shell cat eco/series))

# BASE
# SHA-256 of the release 2.0 routed DEF (build/flow/final.def) as make builds it from
# the unchanged tree at commit 8a507b2. The ECO stage refuses any other base.
METAL_BASE_DEF_SHA256 := 98414d58f5880a020151d28ecefde7ad76b0976522e9f8609792e2f25544a2f2

# MASKS
# The metal change may redraw M1 to M4 and the vias between them; M5 to M9 and the
# vias from V4 up stay as release 2.0 has them.
METAL_LAYERS := M2-M4
