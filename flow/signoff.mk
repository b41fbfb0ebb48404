.PHONY: signoff signoff-channel signoff-top signoff-levels signoff-checks

# Every level from the sources to GDS, then sign-off and the project's own
# checks. Run it with -k, so that a failing level does not hide the others.
signoff: signoff-levels signoff-checks

signoff-channel: gds-channel views-channel
	signoff run signoff/rsd_channel.toml --out build/signoff/rsd_channel

# The top is built on the routed partition's views. Its sign-off does not
# wait for the partition's verdict, only for its layout.
signoff-top: gds-channel views-channel gds-top
	signoff run signoff/rsd_top.toml --out build/signoff/rsd_top

# The top's levels and power checks read the partition's own sign-off of
# the same GDS, and every run empties its folder first. Run side by side
# under make -j2, the top found no partition run (levels failed) and
# counted the partitions at 0 mW. Within make signoff the partition's run
# therefore ends before the top's starts, and the top's runs whatever the
# partition's verdict.
signoff-levels: gds-channel views-channel gds-top
	@status=0; \
	echo "signoff run signoff/rsd_channel.toml --out build/signoff/rsd_channel"; \
	signoff run signoff/rsd_channel.toml --out build/signoff/rsd_channel || status=1; \
	echo "signoff run signoff/rsd_top.toml --out build/signoff/rsd_top"; \
	signoff run signoff/rsd_top.toml --out build/signoff/rsd_top || status=1; \
	exit $$status

signoff-checks: gds-channel gds-top
	tests/run_checks.sh
