# RELEASE 1.1 ECO
# The patches in eco/ apply to a copy of the released sources under build/eco, so that rtl/,
# tb/ and designs/ still build release 1.0.
ECO_SOURCE   := build/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_KEY      := $(firstword $(shell cat $(ECO_PATCHES) rtl/*.sv tb/*.sv designs/dbf_top.json flow/dbf_top_eco/eco.mk \
	2>/dev/null | sha256sum))
ECO_SOURCE_STAMP := $(ECO_SOURCE)/stamps/source.$(ECO_KEY)

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

# The design description names the copies, so the patched design is read from build/eco.
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/designs $(ECO_SOURCE)/stamps
	mkdir -p $(ECO_SOURCE)/stamps
	cp -r rtl tb designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#; s#"tb/#"$(ECO_SOURCE)/tb/#' $(ECO_SOURCE)/designs/dbf_top.json \
		> $(ECO_SOURCE)/dbf_top.json
	touch $@
