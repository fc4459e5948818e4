# Release 3.0 with the kit's density rules (make density-3-0): the release's sign-off configuration
# with [decks] density added, run once with '--only drc' on release 3.0's final GDS, which carries
# no metal, Activ or GatPoly fill. It records which density rules the block without fill meets and
# which it breaks (integration notes, Fill and density of release 3.0). The release's own
# configuration, signoff/dongying_pcp_3_0.toml, does not run these rules and does not claim them.
include = ["signoff/dongying_pcp_3_0.toml"]

[decks]
density = true
