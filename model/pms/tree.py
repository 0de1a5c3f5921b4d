import heapq


def merge_key(event):
    return (event.time, event.expander)


def merge_group(streams):
    return list(heapq.merge(*streams, key=merge_key))


def merge_runs(runs, group):
    return merge_group([run.group_events(group) for run in runs])


# NODE RULE

class Leaf:
    def __init__(self, index, events, final_guarantee):
        self.index = index
        self.events = events
        self.final_guarantee = final_guarantee
        self.written = 0
        self.finished = False
        self.read = 0

    def can_advance(self):
        return not self.finished

    def advance(self):
        if self.written < len(self.events):
            self.written += 1
        else:
            self.finished = True

    def guarantee(self):
        if self.finished:
            return self.final_guarantee
        if self.written == 0:
            return 0
        return self.events[self.written - 1].guarantee

    def head(self):
        if self.read < self.written:
            return self.events[self.read], self
        return None

    def effective_time(self):
        head = self.head()
        return head[0].time if head else self.guarantee()

    def pop(self):
        self.read += 1


class Node:
    def __init__(self, left, right):
        self.left = left
        self.right = right

    def head(self):
        left = self.left.head()
        right = self.right.head()
        if left and right:
            return left if left[0].time <= right[0].time else right
        if left:
            return left if left[0].time <= self.right.effective_time() else None
        if right:
            return right if right[0].time < self.left.effective_time() else None
        return None

    def effective_time(self):
        head = self.head()
        if head:
            return head[0].time
        return min(self.left.effective_time(), self.right.effective_time())


def build_tree(leaves):
    level = list(leaves)
    nodes = 0
    while len(level) > 1:
        upper = [Node(level[position], level[position + 1]) for position in range(0, len(level) - 1, 2)]
        nodes += len(upper)
        if len(level) % 2:
            upper.append(level[-1])
        level = upper
    return level[0], nodes


def merge_incremental(runs, group, rng):
    # Writes are revealed one at a time in random order, with each expander's
    # guarantee as recorded, so the node rule must never pass an event early.
    leaves = [Leaf(run.index, run.group_events(group), run.final_guarantee) for run in runs]
    root, _ = build_tree(leaves)
    output = []
    while True:
        pending = [leaf for leaf in leaves if leaf.can_advance()]
        head = root.head()
        if head and (not pending or rng.random() < 0.5):
            event, leaf = head
            leaf.pop()
            output.append(event)
            continue
        if not pending:
            return output
        rng.choice(pending).advance()
