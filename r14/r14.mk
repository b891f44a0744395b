# Blesbok-ITR release 1.4: area recovery, as a new layout of release 1.3's function

R14_DIR ?= build/r14

# Split release 1.3's function, through the release flow's first five stages, by unit, kind and
# cell class, with the spares of release 1.3's layout
R14_AREA_FLOW = build/area_1_3
.PHONY: r14-area
r14-area: r13-src r13
	$(MAKE) --no-print-directory FLOW_DIR=$(R14_AREA_FLOW) RTL_FILES="$(R13_RTL_FILES)" $(R14_AREA_FLOW)/5_scan_replace.odb
	python3 scripts/area_record.py $(R14_AREA_FLOW)/5_scan_replace.def
	python3 scripts/area_record.py $(R13_FINAL)/blesbok_itr.def
