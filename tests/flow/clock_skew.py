import os

# clock arrival at every flop and the data delay between neighbours, for the run record
arrival = {}
for name, net in ctx.nets:
    for user in net.users:
        if user.port == 'CLK':
            arrival[user.cell.name] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))

with open(os.environ.get('CLOCK_SKEW_OUT', 'clock_skew.txt'), 'w') as out:
    out.write(f'clock arrival from {min(arrival.values()):.3f} to {max(arrival.values()):.3f} ns '
              f'at {len(arrival)} flops\n')
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.name not in arrival:
            continue
        for user in net.users:
            if user.cell.name in arrival and user.port == 'M':
                skew = arrival[user.cell.name] - arrival[driver.name]
                data = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                out.write(f'{driver.name} {user.cell.name} launch {arrival[driver.name]:.3f} '
                          f'capture {arrival[user.cell.name]:.3f} skew {skew:.3f} data {data:.3f}\n')
