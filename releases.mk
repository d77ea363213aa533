# =====================================================================
# releases.mk : rebuild of releases 1.0 to 1.5
# =====================================================================

# Releases 1.0 and 1.1 are built from the last commit that holds release
# 1.0's frozen sources and the TIMESTEPS patch, by that commit's own
# make signoff and make signoff-1.1, in a tree of their own under build/.
# Their views are then held to the hashes of the release records. The
# tree is laid anew only when the commit changes, and its build folder
# stands beside it, so that a rerun rebuilds only what changed.
RELEASE_COMMIT := c2de7dfb1e3fcfdf5c452cd6c3a70e03c156800c
RELEASE_BUILD  := $(PROJECT_DIR)/build/releases
RELEASE_TREE   := $(RELEASE_BUILD)/src
RELEASE_JOBS   ?= 4
RELEASE_SERIAL := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_TREE)
RELEASE_MAKE   := $(RELEASE_SERIAL) -j $(RELEASE_JOBS)
RELEASE_VIEWS  := $(call CHECK,release_views.py)
RELEASE_FAULTS := $(RELEASE_BUILD)/faults

.PHONY: releases release-tree release-1.0 release-1.1 release-views release-views-faults \
        release-tree-1.2 release-1.2 release-tree-1.3 release-1.3 release-tree-1.4 release-1.4 \
        release-tree-1.5 release-1.5

# Under -j the releases' layouts are built side by side, each at its own
# commit's thread counts. Their sign-off runs wait on one lock, so that
# only one whole sign-off run holds the machine's memory at a time. With
# RELEASE_SCOPE=views each release builds its layout and views alone, and
# the views are held to the record without a sign-off run.
RELEASE_LOCK  := flock $(RELEASE_BUILD)/signoff.lock
RELEASE_SCOPE ?= signoff
release_goal   = $(if $(filter views,$(RELEASE_SCOPE)),$(2),$(RELEASE_LOCK) $(1))
release_outcome = $(if $(filter views,$(RELEASE_SCOPE)),tail -3 $(1),grep -h "^SIGNOFF \|^CHECK " $(1))

releases: release-1.1 release-1.2 release-1.3 release-1.4 release-1.5
	$(MAKE) --no-print-directory release-views-faults release-views

# The tree is a clone, because the views' manifest names its commit and
# state.
release-tree:
	if [ "$$(git -C $(RELEASE_TREE) rev-parse HEAD 2>/dev/null)" != "$(RELEASE_COMMIT)" ]; then \
	  rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_BUILD)/build && \
	  git clone -q --no-checkout $(PROJECT_DIR) $(RELEASE_TREE) && \
	  git -C $(RELEASE_TREE) checkout -q --detach $(RELEASE_COMMIT) && \
	  ln -s ../build $(RELEASE_TREE)/build; fi

# Release 1.0 first, since release 1.1 is an ECO on its layout. The
# flow's stages run one at a time, because one flow call there makes
# several stages that follow each other, and the rest of release 1.0 in
# parallel. Release 1.1's targets run one at a time, because its views
# and their faults stand side by side among them.
release-1.0: release-tree
	$(RELEASE_SERIAL) eco > $(RELEASE_BUILD)/release_1.0_layout.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.0_layout.log; exit 1; }
	$(call release_goal,$(RELEASE_MAKE) signoff,$(RELEASE_SERIAL) views) > $(RELEASE_BUILD)/release_1.0.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.0.log; exit 1; }
	$(call release_outcome,$(RELEASE_BUILD)/release_1.0.log)

release-1.1: release-1.0
	$(RELEASE_SERIAL) eco-timesteps > $(RELEASE_BUILD)/release_1.1_layout.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.1_layout.log; exit 1; }
	$(call release_goal,$(RELEASE_SERIAL) signoff-1.1,$(RELEASE_SERIAL) eco-views) > $(RELEASE_BUILD)/release_1.1.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.1.log; exit 1; }
	$(call release_outcome,$(RELEASE_BUILD)/release_1.1.log)

# make release-tree-V lays release V's commit in a tree of its own, with
# its build folder beside it, and lays it anew only when the commit
# changes.
define release_tree_rule
release-tree-$(1):
	if [ "$$$$(git -C $$(RELEASE_$(subst .,_,$(1))_TREE) rev-parse HEAD 2>/dev/null)" != "$$(RELEASE_$(subst .,_,$(1))_COMMIT)" ]; then \
	  rm -rf $$(RELEASE_$(subst .,_,$(1))_TREE) && mkdir -p $$(RELEASE_BUILD)/build_$(1) && \
	  git clone -q --no-checkout $$(PROJECT_DIR) $$(RELEASE_$(subst .,_,$(1))_TREE) && \
	  git -C $$(RELEASE_$(subst .,_,$(1))_TREE) checkout -q --detach $$(RELEASE_$(subst .,_,$(1))_COMMIT) && \
	  ln -s ../build_$(1) $$(RELEASE_$(subst .,_,$(1))_TREE)/build; fi
endef

# Release 1.2 is built by make signoff at the last commit before the
# speed grade, in a tree and build folder of its own.
RELEASE_1_2_COMMIT := 05c35be7e100c4875715b54d1eb5871cac483455
RELEASE_1_2_TREE   := $(RELEASE_BUILD)/src_1.2
RELEASE_1_2_MAKE   := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE)

$(eval $(call release_tree_rule,1.2))

# The layout's stages run one at a time, and sign-off after them.
release-1.2: release-tree-1.2
	$(RELEASE_1_2_MAKE) eco > $(RELEASE_BUILD)/release_1.2_layout.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.2_layout.log; exit 1; }
	$(call release_goal,$(RELEASE_1_2_MAKE) -j $(RELEASE_JOBS) signoff,$(RELEASE_1_2_MAKE) views) > $(RELEASE_BUILD)/release_1.2.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.2.log; exit 1; }
	$(call release_outcome,$(RELEASE_BUILD)/release_1.2.log)

# Release 1.3 is built by make signoff at the commit that holds its
# records, whose layout inputs are those of the release commit, 18337f6.
# That tree's make signoff signs the layout off at both grades.
RELEASE_1_3_COMMIT := 117db446f50d4bf93d38b18427cf0f9e7d78fe5e
RELEASE_1_3_TREE   := $(RELEASE_BUILD)/src_1.3
RELEASE_1_3_MAKE   := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_3_TREE)

$(eval $(call release_tree_rule,1.3))

release-1.3: release-tree-1.3
	$(RELEASE_1_3_MAKE) eco > $(RELEASE_BUILD)/release_1.3_layout.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.3_layout.log; exit 1; }
	$(call release_goal,$(RELEASE_1_3_MAKE) -j $(RELEASE_JOBS) signoff,$(RELEASE_1_3_MAKE) views) > $(RELEASE_BUILD)/release_1.3.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.3.log; exit 1; }
	$(call release_outcome,$(RELEASE_BUILD)/release_1.3.log)

# Release 1.4 is built by make signoff at the commit that holds its
# records. The layout inputs are those of its release commit, 982665d.
RELEASE_1_4_COMMIT := 8d7ee67bff72dd1ba71a23bd146243fe52a9b664
RELEASE_1_4_TREE   := $(RELEASE_BUILD)/src_1.4
RELEASE_1_4_MAKE   := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_4_TREE)

$(eval $(call release_tree_rule,1.4))

release-1.4: release-tree-1.4
	$(RELEASE_1_4_MAKE) eco > $(RELEASE_BUILD)/release_1.4_layout.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.4_layout.log; exit 1; }
	$(call release_goal,$(RELEASE_1_4_MAKE) -j $(RELEASE_JOBS) signoff,$(RELEASE_1_4_MAKE) views) > $(RELEASE_BUILD)/release_1.4.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.4.log; exit 1; }
	$(call release_outcome,$(RELEASE_BUILD)/release_1.4.log)

# Release 1.5 is release 1.4's layout with a metal-only change, built by
# make signoff at the commit whose build applies the change. That tree's
# make signoff rebuilds release 1.4's layout, holds its views to
# release 1.4's record, lays the change and signs it off at both grades.
RELEASE_1_5_COMMIT := 9d784dcbaab3b5d9ad6371c1e753af68e256437f
RELEASE_1_5_TREE   := $(RELEASE_BUILD)/src_1.5
RELEASE_1_5_MAKE   := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_5_TREE)

$(eval $(call release_tree_rule,1.5))

release-1.5: release-tree-1.5
	$(RELEASE_1_5_MAKE) eco > $(RELEASE_BUILD)/release_1.5_layout.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.5_layout.log; exit 1; }
	$(call release_goal,$(RELEASE_1_5_MAKE) -j $(RELEASE_JOBS) signoff,$(RELEASE_1_5_MAKE) metal-eco-base \
	  && $(RELEASE_1_5_MAKE) metal-eco && $(RELEASE_1_5_MAKE) metal-eco-views) \
	  > $(RELEASE_BUILD)/release_1.5.log 2>&1 || { tail -30 $(RELEASE_BUILD)/release_1.5.log; exit 1; }
	$(call release_outcome,$(RELEASE_BUILD)/release_1.5.log)

release-views:
	$(RELEASE_VIEWS) --name release_1_0_views --record runs/release_1.0.rst --section "6 Views without dates" \
	  --views $(RELEASE_BUILD)/build/flow/views
	$(RELEASE_VIEWS) --name release_1_1_views --record runs/release_1.1.rst --section "4 Views" \
	  --views $(RELEASE_BUILD)/build/eco/views
	$(RELEASE_VIEWS) --name release_1_2_views --record runs/release_1.2.rst --section "4 Views" \
	  --views $(RELEASE_BUILD)/build_1.2/flow/views
	$(RELEASE_VIEWS) --name release_1_3_views --record runs/release_1.3.rst --section "4 Views" \
	  --views $(RELEASE_BUILD)/build_1.3/flow/views
	$(RELEASE_VIEWS) --name release_1_4_views --record runs/release_1.4.rst --section "4 Views" \
	  --views $(RELEASE_BUILD)/build_1.4/flow/views
	$(RELEASE_VIEWS) --name release_1_5_views --record runs/release_1.5.rst --section "4 Views" \
	  --views $(RELEASE_BUILD)/build_1.5/flow/views_r15

# The comparison must miss on a record whose GDS hash was changed, and on
# a section that the record does not hold. Both run on built views, so
# that a missing file can't stand for the catch.
release-views-faults:
	test -f $(RELEASE_BUILD)/build/eco/views/bsd_slice.gds
	rm -rf $(RELEASE_FAULTS) && mkdir -p $(RELEASE_FAULTS)
	awk '$$2 == "bsd_slice.gds" { $$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2); print "    " $$0; next } 1' \
	  runs/release_1.1.rst > $(RELEASE_FAULTS)/record.rst
	! cmp -s runs/release_1.1.rst $(RELEASE_FAULTS)/record.rst
	$(call CHECK,expect_miss.py) --fault release_gds_hash --key release_1_1_views_bsd_slice.gds \
	  --log $(RELEASE_FAULTS)/gds_hash.log -- $(RELEASE_VIEWS) --name release_1_1_views \
	  --record $(RELEASE_FAULTS)/record.rst --section "4 Views" --views $(RELEASE_BUILD)/build/eco/views
	if $(RELEASE_VIEWS) --name release_1_1_views --record runs/release_1.1.rst --section "9 Views" \
	  --views $(RELEASE_BUILD)/build/eco/views > $(RELEASE_FAULTS)/section.log 2>&1; then \
	  echo "release_views passed a section that the record does not hold"; exit 1; fi
	grep -q "^CHECK ERROR release_views" $(RELEASE_FAULTS)/section.log
