# configurations: base (25 entries; sign-off names wbo_part and wbo_top) and e32 (32 entries; wbo_part_e32 and
# wbo_top_e32). Only these settings differ; the defines come from the configuration's design description.
CONFIG ?= base
ifeq ($(CONFIG),base)
PART_SO = wbo_part
TOP_SO = wbo_top
BUILD ?= build
DOC_SUFFIX =
else ifeq ($(CONFIG),e32)
PART_SO = wbo_part_e32
TOP_SO = wbo_top_e32
BUILD ?= build/e32
DOC_SUFFIX = _e32
else
$(error CONFIG is base or e32, not $(CONFIG))
endif

RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' designs/$(PART_SO).json)
TOP_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' designs/$(TOP_SO).json)
ifneq ($(RTL_DEFINES),$(TOP_DEFINES))
$(error designs/$(PART_SO).json and designs/$(TOP_SO).json give different defines)
endif
