# Global route usage per gcell over the die (make top-usage-image shard-usage-image)

# The session runs on four threads. THREADS is part of every stage's digest, so it is set
# for this rule alone. Given on the command line, it would rebuild every stage.
doc/%_usage.png: private THREADS := 4
doc/%_usage.png: $(BUILD)/%/groute.hash flow/route_usage.tcl flow/usage_image.py | $(BUILD)/%/groute.odb
	$(call run_stage,$*,flow/route_usage.tcl,usage)
	klayout -zz -r flow/usage_image.py -rd usage=$(BUILD)/$*/reports/groute.usage.csv \
	  -rd outlines=$(BUILD)/$*/reports/groute.outlines.csv \
	  -rd title="$*: global route usage per gcell, fuller direction" -rd out=$@ -rd width=800

.PHONY: top-usage-image shard-usage-image
top-usage-image: doc/lli_top_usage.png
shard-usage-image: doc/lli_shard_usage.png
