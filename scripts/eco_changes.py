# Cells that an ECO round added, resized and moved

import argparse

import odb


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    found = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        found[inst.getName()] = (master.getName(), inst.getLocation())
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the cells that each database adds, resizes and moves.")
    parser.add_argument("databases", nargs="+", help="the routed database, then each ECO round's in order")
    args = parser.parse_args()
    before = cells(args.databases[0])
    print("database\tadded\tremoved\tresized\tmoved")
    for path in args.databases[1:]:
        after = cells(path)
        added = len(after.keys() - before.keys())
        removed = len(before.keys() - after.keys())
        common = after.keys() & before.keys()
        resized = sum(1 for name in common if after[name][0] != before[name][0])
        moved = sum(1 for name in common if after[name][0] == before[name][0] and after[name][1] != before[name][1])
        print(f"{path}\t{added}\t{removed}\t{resized}\t{moved}", flush=True)
        before = after


if __name__ == "__main__":
    main()
