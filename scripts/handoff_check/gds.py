import sys

import klayout.db as db


def shapes_under(layout, cell):
    count = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        for layer in layout.layer_indexes():
            count += layout.cell(index).shapes(layer).size()
    return count


def report(path, names):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"finding {path}: {error}")
        return
    tops = layout.top_cells()
    print(f"gds {path} {','.join(cell.name for cell in tops)}")
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            print(f"cell {path} {name} 0 0")
            continue
        placements = sum(1 for top in tops for instance in top.each_inst() if instance.cell.name == name)
        print(f"cell {path} {name} {shapes_under(layout, cell)} {placements}")


def main():
    # Arguments: groups of a path and the cells to look for, separated by "--"
    groups = [[]]
    for argument in sys.argv[1:]:
        if argument == "--":
            groups.append([])
        else:
            groups[-1].append(argument)
    for path, *names in (group for group in groups if group):
        report(path, names)


if __name__ == "__main__":
    main()
