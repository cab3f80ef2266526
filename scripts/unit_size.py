import json
import sys
from pathlib import Path

# unit, module name, instances (None for the walker count)
UNITS = [
    ("miss ports", "mmu_port", 8),
    ("request crossbar", "mmu_req_xbar", 1),
    ("TLB banks", "mmu_tlb_bank", 4),
    ("response crossbar", "mmu_rsp_xbar", 1),
    ("walk dispatcher", "mmu_walk_dispatch", 1),
    ("walkers", "mmu_walker", None),
    ("walk cache", "mmu_walk_cache", 1),
    ("ACE read port", "mmu_ace_rd", 1),
    ("invalidate engine", "mmu_inv", 1),
    ("contexts", "mmu_ctx", 1),
]


def load(path):
    text = path.read_text()
    start = text.find("\n{")
    if start < 0:
        sys.exit(f"unit_size: no statistics in {path}")
    return json.loads(text[start:])


def base_name(name):
    return [part for part in name.split("\\") if part and not part.startswith("$") and "=" not in part][0]


def flops(types):
    return sum(count for cell, count in types.items() if cell.startswith(("DFF", "SDF")))


# cells and flops of one instance of a module, its submodules included
def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = 0
    registers = 0
    for cell, count in modules[name]["num_cells_by_type"].items():
        if "\\" + cell in modules:
            cell = "\\" + cell
        if cell in modules:
            sub_cells, sub_registers = totals(modules, cell, memo)
            cells += count * sub_cells
            registers += count * sub_registers
        else:
            cells += count
            if cell.startswith(("DFF", "SDF")):
                registers += count
    memo[name] = (cells, registers)
    return cells, registers


def units(path, walkers):
    modules = load(path)["modules"]
    memo = {}
    rows = {}
    for label, module, count in UNITS:
        names = [name for name in modules if base_name(name) == module]
        if not names:
            sys.exit(f"unit_size: no module {module} in {path}")
        count = walkers if count is None else count
        figures = [totals(modules, name, memo) for name in names]
        if len(names) == 1:
            figures = figures * count
        elif len(names) != count:
            sys.exit(f"unit_size: {len(names)} versions of {module} for {count} instances in {path}")
        rows[label] = (count, sum(cells for cells, _ in figures), sum(registers for _, registers in figures))
    top = [name for name in modules if base_name(name) == "mmu"][0]
    all_cells, all_registers = totals(modules, top, memo)
    rows["top level"] = (1, all_cells - sum(r[1] for r in rows.values()),
                         all_registers - sum(r[2] for r in rows.values()))
    rows["sum of units"] = (None, all_cells, all_registers)
    return rows


def flat(path):
    module = list(load(path)["modules"].values())[0]
    return module["num_cells"], flops(module["num_cells_by_type"])


size_dir = Path(sys.argv[1])
counts = [int(arg) for arg in sys.argv[2:]]
tables = {n: units(size_dir / f"units_{n}.json", n) for n in counts}
flats = {n: flat(size_dir / f"flat_{n}.json") for n in counts}

header = f"{'unit':<20}" + "".join(f"{'cells at ' + str(n):>14}{'flops':>8}" for n in counts)
print(header)
for label in list(tables[counts[0]]):
    line = f"{label:<20}"
    for n in counts:
        _, cells, registers = tables[n][label]
        line += f"{cells:>14,}{registers:>8,}"
    print(line)
for n in counts:
    count, cells, registers = tables[n]["walkers"]
    print(f"one walker at {n}: {cells // count:,} cells, {registers // count:,} flops")
line = f"{'flat netlist':<20}"
for n in counts:
    line += f"{flats[n][0]:>14,}{flats[n][1]:>8,}"
print(line)
if len(counts) == 2:
    low, high = counts
    print(f"flat netlist, each walker from {low} to {high}: "
          f"{(flats[high][0] - flats[low][0]) / (high - low):,.0f} cells, "
          f"{(flats[high][1] - flats[low][1]) / (high - low):,.0f} flops")
