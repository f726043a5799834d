# SOURCES OF A METAL-ONLY CHANGE
# build/eco/src holds rtl/ and tb/ with the patches of the change named by ECO_NAME (a folder under eco/)
# applied. It is made again when a
# patch or a source changes, and left alone otherwise, so that the bench is not rebuilt for nothing.
ECO_SRC     := build/eco/src
ECO_NAME    ?=
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_INPUTS   = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) tb/models.f eco/src.mk

.PHONY: eco-src sim-eco reset-4state-eco

# A patch that needs an offset or fuzz to apply fails too, since the change is reviewed line by line.
eco-src:
	@test -n "$(ECO_NAME)" && test -n "$(ECO_PATCHES)" || { echo "FAIL eco-src: name a change with patches, ECO_NAME=<folder under eco/>"; exit 1; }
	@digest=$$(sha256sum $(ECO_INPUTS) | sha256sum | cut -d ' ' -f 1); \
	if [ -d $(ECO_SRC) ] && [ "$$digest" = "$$(cat $(ECO_SRC).digest 2>/dev/null)" ]; then \
	  echo "eco-src: $(ECO_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_SRC).digest; \
	mkdir -p $(ECO_SRC)/tb; \
	cp -r rtl $(ECO_SRC)/rtl; \
	cp -r tb/*.sv tb/models tb/models.f $(ECO_SRC)/tb/; \
	for patch in $(ECO_PATCHES); do \
	  log=$$(patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d $(ECO_SRC) < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$log" | sed "s|^|$$patch: |"; \
	  if [ $$status -ne 0 ] || echo "$$log" | grep -q -i -E 'offset|fuzz|reversed|rej'; then \
	    rm -rf $(ECO_SRC); \
	    echo "FAIL eco-src: $$patch does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$digest" > $(ECO_SRC).digest; \
	echo "eco-src: $(ECO_SRC) made from $(ECO_PATCHES)"

# SIMULATION OF THE PATCHED COPY
# The runs are those of design.json. ECO_RTL=rtl runs the patched bench on the unpatched RTL.
ECO_RTL   ?= $(ECO_SRC)/rtl
ECO_BUILD ?= build/eco/sim/$(subst /,-,$(ECO_RTL))
ECO_JOBS  ?= 4

sim-eco: eco-src
	@runs=$$(sed -n 's/.*"+test=\([a-z0-9_]*\)".*/\1/p' design.json | tr '\n' ' '); \
	packages=$$(grep -l '^package' $(ECO_RTL)/*.sv | tr '\n' ' '); \
	units=$$(ls $(ECO_RTL)/*.sv | grep -v -x -F "$$(printf '%s\n' $$packages $(ECO_RTL)/colesberg_chip.sv)" | tr '\n' ' '); \
	models=$$(sed -e 's|$${PDK_ROOT}|$(PDK_ROOT)|' -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/models.f | tr '\n' ' '); \
	bench="$(addprefix $(ECO_SRC)/tb/,colesberg_tb_pkg.sv colesberg_tb_spi.sv colesberg_tb_ingress.sv \
	  colesberg_tb_egress.sv colesberg_tb.sv)"; \
	echo "sim-eco: RTL from $(ECO_RTL), bench from $(ECO_SRC)/tb, runs $$runs"; \
	rm -rf $(ECO_BUILD)/result.*; \
	$(MAKE) -s -f tb/tb.mk sim BUILD=$(ECO_BUILD) JOBS=$(ECO_JOBS) RUNS="$$runs" \
	  RTL="$$packages $$units $(ECO_RTL)/colesberg_chip.sv" BENCH="$$bench" MODELS="$$models" || exit 1; \
	for run in $$runs; do \
	  grep -q '^PASS' $(ECO_BUILD)/result.$$run 2>/dev/null || { echo "FAIL sim-eco: test=$$run"; exit 1; }; \
	done; \
	echo "sim-eco: every run passed"

# FOUR-STATE RESET CHECK OF THE PATCHED COPY
# The script takes its bench and models from tb/ under the folder it runs in.
reset-4state-eco: eco-src
	cd $(ECO_SRC) && RESET_4STATE_RTL=rtl BUILD=$(abspath build/eco) $(abspath scripts/reset_4state.sh)
