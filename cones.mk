# Register cones of release 1.3 (GRADE=130lp) against release 1.4 (GRADE=130sp),
# of release 1.4 against release 1.5 (GRADE=130ar), of release 1.5 against
# release 1.6 (GRADE=130sq), and of release 1.6 against release 1.7
# (GRADE=130sq_metal)

CONES_BUILD := build/revision_cones
CONES_OLD = build/$(DESIGN)_130lp/src/rtl
CONES_NEW = build/$(DESIGN)_130sp/src/rtl
CONES_SCRATCH ?= $(CONES_BUILD)/scratch
CONES_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CONES_MACRO_LIBERTY = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Only the two bits where 0x0104 differs from the zero of an unlisted
# address may change. Points of pd_revision alone may be new.
CONES_COMPARE = python3 scripts/revision_cones.py \
  --liberty $(CONES_LIBERTY) --macro-liberty $(CONES_MACRO_LIBERTY) \
  --expect 'u_control.ack_rdata[2]' --expect 'u_control.ack_rdata[8]' \
  --new-only-prefix u_control.u_revision.

define cones_sources
	$(MAKE) --no-print-directory GRADE=130lp eco-src
	$(MAKE) --no-print-directory GRADE=130sp eco-src
	test -f $(CONES_OLD)/../applied && test -f $(CONES_NEW)/../applied
endef

.PHONY: revision-cones revision-cones-bad revision-cones-ar revision-cones-ar-bad

revision-cones: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl
	$(cones_sources)
	$(CONES_COMPARE) --old $(CONES_OLD) --new $(CONES_NEW) \
	  --output $(CONES_BUILD)/work --report $(CONES_BUILD)/report.txt

# Release 1.4 with REVISION at 0x0105, in a scratch copy
CONES_BAD := $(CONES_SCRATCH)/bad_0105
CONES_BAD_CASE := tests/cases/cones_bad_revision_0105.sed

revision-cones-bad: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl $(CONES_BAD_CASE)
	$(cones_sources)
	rm -rf $(CONES_BAD) && mkdir -p $(CONES_BAD)
	cp -r $(CONES_NEW) $(CONES_BAD)/rtl
	sed -i -f $(CONES_BAD_CASE) $(CONES_BAD)/rtl/pd_pkg.sv
	grep -q "REVISION_VALUE = 16'h0105;" $(CONES_BAD)/rtl/pd_pkg.sv
	$(call expect_failure,$(CONES_COMPARE) --old $(CONES_OLD) --new $(CONES_BAD)/rtl --output $(CONES_BAD)/work,$(CONES_BUILD)/bad_0105.log,u_control.ack_rdata\[0\])

# Release 1.4 against release 1.5
CONES_AR_BUILD := build/revision_cones_ar
CONES_AR_OLD = build/$(DESIGN)_130sp/src/rtl
CONES_AR_NEW = build/$(DESIGN)_130ar/src/rtl
CONES_AR_SCRATCH ?= $(CONES_AR_BUILD)/scratch

# 0x0105 differs from 0x0104 in bit 0 alone. Both releases hold
# pd_revision, so no point may be new.
CONES_AR_COMPARE = python3 scripts/revision_cones.py \
  --liberty $(CONES_LIBERTY) --macro-liberty $(CONES_MACRO_LIBERTY) \
  --expect 'u_control.ack_rdata[0]'

define cones_ar_sources
	$(MAKE) --no-print-directory GRADE=130sp eco-src
	$(MAKE) --no-print-directory GRADE=130ar eco-src
	test -f $(CONES_AR_OLD)/../applied && test -f $(CONES_AR_NEW)/../applied
endef

revision-cones-ar: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl
	$(cones_ar_sources)
	$(CONES_AR_COMPARE) --old $(CONES_AR_OLD) --new $(CONES_AR_NEW) \
	  --output $(CONES_AR_BUILD)/work --report $(CONES_AR_BUILD)/report.txt

# Release 1.5 with REVISION at 0x0107, in a scratch copy
CONES_AR_BAD := $(CONES_AR_SCRATCH)/bad_0107
CONES_AR_BAD_CASE := tests/cases/cones_bad_revision_0107.sed

revision-cones-ar-bad: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl $(CONES_AR_BAD_CASE)
	$(cones_ar_sources)
	rm -rf $(CONES_AR_BAD) && mkdir -p $(CONES_AR_BAD)
	cp -r $(CONES_AR_NEW) $(CONES_AR_BAD)/rtl
	sed -i -f $(CONES_AR_BAD_CASE) $(CONES_AR_BAD)/rtl/pd_pkg.sv
	grep -q "REVISION_VALUE = 16'h0107;" $(CONES_AR_BAD)/rtl/pd_pkg.sv
	$(call expect_failure,$(CONES_AR_COMPARE) --old $(CONES_AR_OLD) --new $(CONES_AR_BAD)/rtl --output $(CONES_AR_BAD)/work,$(CONES_AR_BUILD)/bad_0107.log,u_control.ack_rdata\[1\])

# Release 1.5 against release 1.6
CONES_SQ_BUILD := build/revision_cones_sq
CONES_SQ_OLD = build/$(DESIGN)_130ar/src/rtl
CONES_SQ_NEW = build/$(DESIGN)_130sq/src/rtl
CONES_SQ_SCRATCH ?= $(CONES_SQ_BUILD)/scratch
# 0x0106 differs from 0x0105 in bits 0 and 1. Both releases hold
# pd_revision, so no point may be new.
CONES_SQ_COMPARE = python3 scripts/revision_cones.py \
  --liberty $(CONES_LIBERTY) --macro-liberty $(CONES_MACRO_LIBERTY) \
  --expect 'u_control.ack_rdata[0]' --expect 'u_control.ack_rdata[1]'

define cones_sq_sources
	$(MAKE) --no-print-directory GRADE=130ar eco-src
	$(MAKE) --no-print-directory GRADE=130sq eco-src
	test -f $(CONES_SQ_OLD)/../applied && test -f $(CONES_SQ_NEW)/../applied
endef

.PHONY: revision-cones-sq revision-cones-sq-bad
revision-cones-sq: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl
	$(cones_sq_sources)
	$(CONES_SQ_COMPARE) --old $(CONES_SQ_OLD) --new $(CONES_SQ_NEW) \
	  --output $(CONES_SQ_BUILD)/work --report $(CONES_SQ_BUILD)/report.txt

# Release 1.6 with REVISION at 0x0102, in a scratch copy: it differs from
# 0x0105 in bit 2 as well, which the comparison must not allow. (Release
# 1.5's bad value 0x0107 differs from 0x0105 only in bit 1 and would pass
# here.)
CONES_SQ_BAD := $(CONES_SQ_SCRATCH)/bad_0102
CONES_SQ_BAD_CASE := tests/cases/cones_bad_revision_0102.sed
revision-cones-sq-bad: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl $(CONES_SQ_BAD_CASE)
	$(cones_sq_sources)
	rm -rf $(CONES_SQ_BAD) && mkdir -p $(CONES_SQ_BAD)
	cp -r $(CONES_SQ_NEW) $(CONES_SQ_BAD)/rtl
	sed -i -f $(CONES_SQ_BAD_CASE) $(CONES_SQ_BAD)/rtl/pd_pkg.sv
	grep -q "REVISION_VALUE = 16'h0102;" $(CONES_SQ_BAD)/rtl/pd_pkg.sv
	$(call expect_failure,$(CONES_SQ_COMPARE) --old $(CONES_SQ_OLD) --new $(CONES_SQ_BAD)/rtl --output $(CONES_SQ_BAD)/work,$(CONES_SQ_BUILD)/bad_0102.log,u_control.ack_rdata\[2\])

# Release 1.6 against release 1.7
CONES_METAL_BUILD := build/revision_cones_metal
CONES_METAL_OLD = build/$(DESIGN)_130sq/src/rtl
CONES_METAL_NEW = build/$(DESIGN)_130sq_metal/src/rtl
CONES_METAL_SCRATCH ?= $(CONES_METAL_BUILD)/scratch
# 0x0107 differs from 0x0106 in bit 0 alone.
CONES_METAL_COMPARE = python3 scripts/revision_cones.py \
  --liberty $(CONES_LIBERTY) --macro-liberty $(CONES_MACRO_LIBERTY) \
  --expect 'u_control.ack_rdata[0]'

define cones_metal_sources
	$(MAKE) --no-print-directory GRADE=130sq eco-src
	$(MAKE) --no-print-directory GRADE=130sq_metal eco-src
	test -f $(CONES_METAL_OLD)/../applied && test -f $(CONES_METAL_NEW)/../applied
endef

.PHONY: revision-cones-metal revision-cones-metal-bad
revision-cones-metal: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl
	$(cones_metal_sources)
	$(CONES_METAL_COMPARE) --old $(CONES_METAL_OLD) --new $(CONES_METAL_NEW) \
	  --output $(CONES_METAL_BUILD)/work --report $(CONES_METAL_BUILD)/report.txt

# Release 1.7 with REVISION at 0x0105, in a scratch copy: it differs from
# 0x0106 in bit 1 as well, which the comparison must not allow.
CONES_METAL_BAD := $(CONES_METAL_SCRATCH)/bad_0105
CONES_METAL_BAD_CASE := tests/cases/cones_bad_revision_0105_metal.sed
revision-cones-metal-bad: scripts/revision_cones.py scripts/revision_cones_prepare.tcl scripts/revision_cones_equiv.tcl $(CONES_METAL_BAD_CASE)
	$(cones_metal_sources)
	rm -rf $(CONES_METAL_BAD) && mkdir -p $(CONES_METAL_BAD)
	cp -r $(CONES_METAL_NEW) $(CONES_METAL_BAD)/rtl
	sed -i -f $(CONES_METAL_BAD_CASE) $(CONES_METAL_BAD)/rtl/pd_pkg.sv
	grep -q "REVISION_VALUE = 16'h0105;" $(CONES_METAL_BAD)/rtl/pd_pkg.sv
	$(call expect_failure,$(CONES_METAL_COMPARE) --old $(CONES_METAL_OLD) --new $(CONES_METAL_BAD)/rtl --output $(CONES_METAL_BAD)/work,$(CONES_METAL_BUILD)/bad_0105.log,u_control.ack_rdata\[1\])
