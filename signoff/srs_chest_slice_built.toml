[[macro]]
name = "srs_slice"
lef = "build/flow_slice/views/srs_slice.lef"
gds = "build/flow_slice/results/asap7/srs_slice/$slice_variant/6_final.gds"
report = "$slice_run/report.json"
lib = { slow = "build/flow_slice/views/srs_slice_slow.lib", fast = "build/flow_slice/views/srs_slice_fast.lib", typical = "build/flow_slice/views/srs_slice_typical.lib" }
