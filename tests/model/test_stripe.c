#include "hdrm_model.h"
#include "scene.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define FRAME_WIDTH 480
#define HEIGHT 32
#define MAX_STRIPE 256
#define MAX_OVERLAP 124
#define FRAMES 2
#define LAYOUTS 3

struct compare {
    int stripes;
    int differ;
    int32_t worst;
};

static void crop(const struct hdrm_stripe *frame, int start, int width, struct hdrm_stripe *stripe)
{
    int y;

    *stripe = *frame;
    stripe->width = width;
    stripe->quads = malloc((size_t)width * frame->height * sizeof *stripe->quads);
    if (!stripe->quads)
        abort();
    for (y = 0; y < frame->height; y++)
        memcpy(stripe->quads + (size_t)y * width, frame->quads + (size_t)y * frame->width + start, (size_t)width * sizeof *stripe->quads);
}

/* Merge the frame as stripes of at most 256 quads, the first first_width
   wide, whose inner edges overlap by overlap quads, and compare the kept
   regions with the whole frame. */
static void merge_striped(const struct hdrm_stripe *frame, const struct hdrm_regs *regs, const struct hdrm_planes *whole,
                          int first_width, int overlap, struct compare *result)
{
    int kept_start = 0;
    int start = 0;
    int width = first_width;

    /* The second stripe must not start left of the frame. */
    if (width < 2 * overlap + 4)
        width = 2 * overlap + 4 > MAX_STRIPE ? MAX_STRIPE : 2 * overlap + 4;

    while (kept_start < FRAME_WIDTH) {
        struct hdrm_stripe stripe;
        struct hdrm_planes planes;
        int last, kept_end;
        int x, y, c;

        if (FRAME_WIDTH - start <= width)
            width = FRAME_WIDTH - start;
        if (width < HDRM_MIN_WIDTH) {
            start = FRAME_WIDTH - HDRM_MIN_WIDTH;
            width = HDRM_MIN_WIDTH;
        }
        last = start + width == FRAME_WIDTH;
        kept_end = last ? FRAME_WIDTH : start + width - overlap;

        crop(frame, start, width, &stripe);
        if (hdrm_merge(regs, &stripe, &planes))
            abort();
        for (y = 0; y < HEIGHT; y++) {
            for (x = kept_start; x < kept_end; x++) {
                for (c = 0; c < 4; c++) {
                    int32_t diff = planes.out[c][y * width + x - start] - whole->out[c][y * FRAME_WIDTH + x];
                    if (diff < 0)
                        diff = -diff;
                    if (diff) {
                        result->differ++;
                        if (diff > result->worst)
                            result->worst = diff;
                    }
                }
            }
        }
        hdrm_planes_free(&planes);
        free(stripe.quads);
        result->stripes++;

        kept_start = kept_end;
        start = kept_end - overlap;
        width = MAX_STRIPE;
    }
}

/* For every row-filter gain k, find the smallest overlap O_k (a multiple of 4)
   from which every larger overlap up to 124 gives the whole frame's output
   inside the kept regions, over two frames and three stripe layouts.
   --perturb changes one sample of one whole frame, which must fail for every
   k. --table FILE writes the table of the specification. */
int main(int argc, char **argv)
{
    static const uint64_t seeds[FRAMES] = {20, 23};
    static const int first_widths[LAYOUTS] = {256, 240, 212};
    struct hdrm_regs regs;
    struct scene scene;
    struct hdrm_stripe frames[FRAMES];
    const char *table_path = NULL;
    int perturb = 0, failed = 0;
    int found[8], last_miss[8], last_worst[8], end_differ[8], end_worst[8];
    int i, k, f, layout, overlap;
    FILE *table;

    for (i = 1; i < argc; i++) {
        if (strcmp(argv[i], "--perturb") == 0)
            perturb = 1;
        else if (strcmp(argv[i], "--table") == 0 && i + 1 < argc)
            table_path = argv[++i];
    }

    settings_phone(&regs);
    for (f = 0; f < FRAMES; f++) {
        scene_natural(&scene, FRAME_WIDTH, HEIGHT, seeds[f], &regs);
        scene_stripe(&scene, 0, FRAME_WIDTH, &frames[f]);
    }

    for (k = 0; k <= 7; k++) {
        struct hdrm_planes whole[FRAMES];

        hdrm_regs_write(&regs, HDRM_REG_FILTER_K, (unsigned)k);
        for (f = 0; f < FRAMES; f++)
            if (hdrm_merge(&regs, &frames[f], &whole[f]))
                abort();
        if (perturb)
            whole[0].out[0][16 * FRAME_WIDTH + 240] ^= 1;

        found[k] = -1;
        last_miss[k] = -1;
        last_worst[k] = 0;
        for (overlap = 0; overlap <= MAX_OVERLAP; overlap += 4) {
            struct compare result = {0, 0, 0};
            for (f = 0; f < FRAMES; f++)
                for (layout = 0; layout < LAYOUTS; layout++)
                    merge_striped(&frames[f], &regs, &whole[f], first_widths[layout], overlap, &result);
            if (result.differ) {
                found[k] = -1;
                last_miss[k] = overlap;
                last_worst[k] = result.worst;
            } else if (found[k] < 0) {
                found[k] = overlap;
            }
            if (overlap == MAX_OVERLAP) {
                end_differ[k] = result.differ;
                end_worst[k] = result.worst;
            }
        }

        if (found[k] >= 0) {
            printf("PASS stripe: k = %d, O_k = %d: kept regions equal the whole frame for every overlap from %d to %d", k, found[k], found[k], MAX_OVERLAP);
            if (last_miss[k] >= 0)
                printf(", largest difference %d at O = %d", last_worst[k], last_miss[k]);
            printf("\n");
        } else {
            printf("FAIL stripe: k = %d, no overlap up to %d gives the whole frame: at O = %d %d samples differ, largest difference %d\n",
                   k, MAX_OVERLAP, MAX_OVERLAP, end_differ[k], end_worst[k]);
            failed = 1;
        }
        for (f = 0; f < FRAMES; f++)
            hdrm_planes_free(&whole[f]);
    }
    for (f = 0; f < FRAMES; f++)
        free(frames[f].quads);

    if (table_path && !perturb) {
        table = fopen(table_path, "w");
        if (!table) {
            fprintf(stderr, "test_stripe: cannot write %s\n", table_path);
            return 1;
        }
        fprintf(table, ".. generated by tests/model/test_stripe.c; do not edit\n\n");
        fprintf(table, ".. list-table:: Stripe overlap per row-filter gain\n");
        fprintf(table, "   :header-rows: 1\n\n");
        fprintf(table, "   * - k\n     - O_k (quads)\n     - figure\n");
        for (k = 0; k <= 7; k++) {
            fprintf(table, "   * - %d\n", k);
            if (found[k] >= 0) {
                fprintf(table, "     - %d\n", found[k]);
                if (last_miss[k] >= 0)
                    fprintf(table, "     - equal from %d to %d; largest difference %d at %d\n", found[k], MAX_OVERLAP, last_worst[k], last_miss[k]);
                else
                    fprintf(table, "     - equal from 0 to %d\n", MAX_OVERLAP);
            } else {
                fprintf(table, "     - none up to %d\n", MAX_OVERLAP);
                fprintf(table, "     - %d samples differ at %d, largest difference %d\n", end_differ[k], MAX_OVERLAP, end_worst[k]);
            }
        }
        if (fclose(table))
            return 1;
    }
    return failed;
}
