#include "hdrm_model.h"
#include "scene.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define FRAME_WIDTH 480
#define HEIGHT 32
#define STRIPE_WIDTH 256
#define MARGIN 32

struct compare {
    int samples;
    int differ;
    int32_t worst;
};

/* Stripe A starts at 0 and stripe B at start; both are 256 wide. The common
   region less MARGIN quads at each end is compared. */
static struct compare compare_pair(const struct scene *scene, const struct hdrm_regs *regs, int start)
{
    struct hdrm_stripe a, b;
    struct hdrm_planes pa, pb;
    struct compare result = {0, 0, 0};
    int x, y, c;

    scene_stripe(scene, 0, STRIPE_WIDTH, &a);
    scene_stripe(scene, start, STRIPE_WIDTH, &b);
    if (hdrm_merge(regs, &a, &pa) || hdrm_merge(regs, &b, &pb))
        abort();
    for (y = 0; y < HEIGHT; y++) {
        for (x = start + MARGIN; x < STRIPE_WIDTH - MARGIN; x++) {
            for (c = 0; c < 4; c++) {
                int32_t diff = pa.out[c][y * STRIPE_WIDTH + x] - pb.out[c][y * STRIPE_WIDTH + x - start];
                if (diff < 0)
                    diff = -diff;
                result.samples++;
                if (diff) {
                    result.differ++;
                    if (diff > result.worst)
                        result.worst = diff;
                }
            }
        }
    }
    hdrm_planes_free(&pa);
    hdrm_planes_free(&pb);
    free(a.quads);
    free(b.quads);
    return result;
}

/* Stripes that start off the grid of 4 must differ somewhere in the middle
   of their common region, and stripes on the grid must agree there. The row
   filter runs at k = 0 so that only the pyramid's sampling grid matters.
   --swap exchanges the two groups of starts, which must fail. */
int main(int argc, char **argv)
{
    static const int off_grid[] = {129, 130, 131, 126};
    static const int on_grid[] = {128, 124, 96};
    int swap = argc > 1 && strcmp(argv[1], "--swap") == 0;
    struct hdrm_regs regs;
    struct scene scene;
    int failed = 0;
    size_t i;

    settings_phone(&regs);
    hdrm_regs_write(&regs, HDRM_REG_FILTER_K, 0);
    scene_natural(&scene, FRAME_WIDTH, HEIGHT, 21, &regs);

    for (i = 0; i < sizeof off_grid / sizeof off_grid[0]; i++) {
        int start = swap ? on_grid[i % 3] : off_grid[i];
        struct compare result = compare_pair(&scene, &regs, start);
        printf("%s stripe_grid: starts 0 and %d: %d of %d samples differ in columns %d..%d, largest difference %d (must differ)\n",
               result.differ ? "PASS" : "FAIL", start, result.differ, result.samples, start + MARGIN, STRIPE_WIDTH - MARGIN - 1, result.worst);
        if (!result.differ)
            failed = 1;
    }
    for (i = 0; i < sizeof on_grid / sizeof on_grid[0]; i++) {
        int start = swap ? off_grid[i] : on_grid[i];
        struct compare result = compare_pair(&scene, &regs, start);
        printf("%s stripe_grid: starts 0 and %d: %d of %d samples differ in columns %d..%d, largest difference %d (must agree)\n",
               result.differ ? "FAIL" : "PASS", start, result.differ, result.samples, start + MARGIN, STRIPE_WIDTH - MARGIN - 1, result.worst);
        if (result.differ)
            failed = 1;
    }
    return failed;
}
