# the block is 1.30 times as wide as tall, so the outline check must fail
set aspect_ratio 1.25
