# A later metal-only change: its RTL, model and testbench changes are patches in eco/ (ECO_PATCHES
# names them without the .patch), which eco-src applies to a copy of the project (ECO_SRC), where
# the resynthesised netlist is the reference of the equivalence check and sign-off runs the ECO's
# configurations. The method on the routed databases is flow/common/eco_spares.tcl (see
# eco/README.rst). Release 1.3 holds no ECO, so ECO_PATCHES is empty.

ECO_WORK    := $(abspath $(BUILD))/eco
ECO_SRC     := $(ECO_WORK)/src
ECO_PATCHES ?=

# The copy takes the tracked files and the untracked ones that git does not ignore, but never
# build/, whether that is a folder or a link: the copy's build folder is its own, and links to
# the checkout's layout folders, which the ECO's configurations name.
.PHONY: eco-src
eco-src:
	test ! -L $(ECO_SRC)/build || rm $(ECO_SRC)/build
	mkdir -p $(ECO_SRC)/build
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z --cached --others --exclude-standard | grep -zv -e '^build$$' -e '^build/' \
	  | tar --null -T - -c | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward < eco/$$patch.patch > $(ECO_WORK)/$$patch.log \
	  || { cat $(ECO_WORK)/$$patch.log; exit 1; }; done
	for folder in flow_part flow_top; do rm -rf $(ECO_SRC)/build/$$folder; \
	  ln -sfn $(abspath $(BUILD))/$$folder $(ECO_SRC)/build/$$folder; done
	$(call eco_same_limits,$(ECO_SRC))

# Sign-off finds no lock to compare from the copy, so the copy's limits must equal the checkout's,
# which sign-off compares with the lock.
eco_same_limits = for limits in signoff/*.limits.toml; do cmp $$limits $(1)/$$limits \
  || { echo "eco: $(1)/$$limits differs from the checkout's"; exit 1; }; done
