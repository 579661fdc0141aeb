# release 1.3: the ERRORS clear as an ECO on release 1.2's final database
# the patches apply to copies, so release 1.2's sources, bench and cases stay as released
ECO_SOURCES := build/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)

.PHONY: eco-sources

eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)/tests
	cp -a rtl tb model $(ECO_SOURCES)/
	cp -a tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
