import os

# every routed arc with its delay, for the run record
with open(os.environ.get('ROUTE_DELAYS_OUT', 'route_delays.txt'), 'w') as out:
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f'{name} {net.driver.cell.name}.{net.driver.port} -> {user.cell.name}.{user.port} {delay:.3f}\n')
