rtl.patch
bench.patch
