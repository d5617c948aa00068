# The base layers are release 1.2's. rtl/ and tb/ describe the released metal
# change, so the layout is built from copies with that change's patches taken
# back out. The base's bench is release 1.2's, which holds its REVISION value
# and a default period in its text, so it takes no bench defines. Files are
# replaced only where their content changed, so that a new checkout does not
# redo synthesis for dates alone.
RELEASED_ECO ?= status-busy
BASE_SOURCE ?= build/base/source
BASE_PATCHES = $(sort $(wildcard eco/$(RELEASED_ECO)/*.patch))
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_RTL ?= $(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(RTL_FILES))
BASE_STAMP = $(BASE_SOURCE)/design.json
PYTHON ?= python3

.PHONY: base-source

base-source: $(BASE_STAMP)

$(BASE_STAMP): $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(BASE_PATCHES) design.json
	rm -rf $(BASE_SOURCE).new
	mkdir -p $(BASE_SOURCE).new $(BASE_SOURCE)
	cp -r rtl tb $(BASE_SOURCE).new/
	@for patch in $(shell printf '%s\n' $(BASE_PATCHES) | sort -r); do \
	    patch -R -p1 -d $(BASE_SOURCE).new --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "base: $$patch does not come back out of rtl/ and tb/"; exit 1; }; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"].pop("defines", None); \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(BASE_SOURCE) $(BASE_SOURCE).new/design.json
	rsync -rc --delete $(BASE_SOURCE).new/ $(BASE_SOURCE)/
	rm -rf $(BASE_SOURCE).new
	@touch $@

$(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(RTL_FILES)): $(BASE_STAMP) ;
