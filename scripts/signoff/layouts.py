from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
LEVELS = ("drp_slice", "drp_switch", "civet_drp")
PARTITIONS = ("drp_slice", "drp_switch")
REVISIONS = ("a0", "b0")


def final_layout(level, revision="a0"):
    """The final database and netlist that sign-off exported, unless the flow's own is newer."""
    results = ROOT / "build" / level / "results" / "asap7" / level
    if revision == "a0":
        signoff = ROOT / "build" / "signoff" / level / "layout"
        # The closing ECO writes the variant a0 beside the flow's own result.
        # Every level has closing rounds, so the base flow's result is never
        # A0: with the rounds missing, the check finds no database and fails.
        flow = results / "a0"
    else:
        # A later revision has only its own round's variant, and sign-off
        # exports it to build/signoff/LEVEL_REVISION.
        signoff = ROOT / "build" / "signoff" / f"{level}_{revision}" / "layout"
        flow = results / revision
    exported = signoff / "final.odb"
    if exported.exists() and (not (flow / "6_final.odb").exists()
                              or exported.stat().st_mtime >= (flow / "6_final.odb").stat().st_mtime):
        return exported, signoff / "final.v"
    return flow / "6_final.odb", flow / "6_final.v"


def final_netlists(level, revision="a0"):
    """The level's final netlist, followed for the top by the partitions'."""
    netlists = [final_layout(level, revision)[1]]
    if level == "civet_drp":
        netlists += [final_layout(partition, revision)[1] for partition in PARTITIONS]
    return netlists
