# Values known only within a range of edges

NEVER = 1 << 60
COUNTER_LIMIT = 0xFFFF


class TimedBit:

    def __init__(self, value=0):
        self.base = value
        self.changes = []

    def change(self, first, last, value):
        entry = [first, last, value]
        self.changes.append(entry)
        if len(self.changes) > 8:
            self.settle(first - 8)
        return entry

    def value(self, edge):
        changes = self.changes
        done = -1
        for index, entry in enumerate(changes):
            if entry[1] <= edge:
                done = index
        nominal = self.base if done < 0 else changes[done][2]
        values = {nominal}
        for first, last, value in changes[done + 1:]:
            if first > edge:
                break
            values.add(value)
            nominal = value
        known = len(values) == 1 and nominal is not None
        return (nominal or 0), known

    def settle(self, edge):
        changes = self.changes
        done = -1
        for index, entry in enumerate(changes):
            if entry[1] <= edge:
                done = index
        if done >= 0:
            self.base = changes[done][2]
            del changes[:done + 1]


class TimedCounter:

    def __init__(self):
        self.low = 0
        self.high = 0
        self.cleared = -NEVER
        self.events = []

    def event(self, first, last, maybe=False):
        events = self.events
        events.append((first, last, maybe))
        if len(events) > 16:
            self.settle(first - 1)

    def settle(self, edge):
        keep = []
        for event in self.events:
            first, last, maybe = event
            if last <= edge:
                if first > self.cleared and not maybe:
                    self.low += 1
                self.high += 1
            else:
                keep.append(event)
        self.events = keep

    def clear(self, edge):
        self.events = [event for event in self.events if event[1] > edge]
        self.low = 0
        self.high = 0
        self.cleared = edge

    def value(self, edge):
        low = self.low
        high = self.high
        cleared = self.cleared
        for first, last, maybe in self.events:
            if last <= edge and first > cleared and not maybe:
                low += 1
            if first <= edge and last > cleared:
                high += 1
        return min(low, COUNTER_LIMIT), min(high, COUNTER_LIMIT)
