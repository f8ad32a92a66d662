import json
import os

# routed delay of every net arc, for tb/rx/worst_paths.py
# Nets driven from a port of the block, the clocks among them, have no driver.
arcs = []
for item in ctx.nets:
    net = item.second
    driver = net.driver.cell
    for user in net.users:
        if driver is None:
            arcs.append([str(item.first), None, None, str(user.cell.name), str(user.port), 0.0])
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        arcs.append([str(item.first), str(driver.name), str(net.driver.port),
                     str(user.cell.name), str(user.port), delay])

# cell type, source lines, placed bel and block RAM read width of each cell
cells = {}
for item in ctx.cells:
    found = {"src": "", "NEXTPNR_BEL": ""}
    for attribute in item.second.attrs:
        if str(attribute.first) in found:
            found[str(attribute.first)] = str(attribute.second)
    width = ""
    for parameter in item.second.params:
        if str(parameter.first) == "DATA_WIDTH_B":
            width = str(parameter.second)
    cells[str(item.first)] = [str(item.second.type), found["src"], found["NEXTPNR_BEL"], width]

with open(os.environ["ARCS"], "w") as output:
    json.dump({"cells": cells, "arcs": arcs}, output)
