# Release 1.2 settings: the patch set and the base of the functional ECO.

# PATCH SET
# Applied in this order with patch -p1 to a copy of the release 1.1 sources.
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series))

# BASE
# SHA-256 of the release 1.1 routed DEF (build/flow/final.def) as make builds it from
# the unchanged tree at commit 54d45e7. The ECO stage refuses any other base.
ECO_BASE_DEF_SHA256 := f734557823f629143f49802027a82794e507743f287eef3e6968877e2f69f2db
