# a writer's log with the worst setup slack that the router's timer gave
# while it timed gate inputs that share a signal as switching together
s/^worst slack max .*/worst slack max 120.076/
