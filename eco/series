bench.patch
